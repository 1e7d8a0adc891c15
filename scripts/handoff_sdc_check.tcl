# =============================================================================
# handoff_sdc_check.tcl  Hand-off SDC reads alone, exceptions with reasons
# =============================================================================
# tclsh scripts/handoff_sdc_check.tcl NETLIST SDC...
# Each SDC must hold plain SDC commands with resolved values only, give every
# exception a comment, and read without a warning in a fresh sta session that
# runs in an empty folder, with the kit's slow views and the netlist alone.

source flow/settings.tcl

set netlist [file normalize [lindex $argv 0]]
set sdc_files [lmap path [lrange $argv 1 end] { file normalize $path }]

set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load
  set_driving_cell set_input_transition set_case_analysis set_disable_timing set_false_path set_max_delay
  set_min_delay set_multicycle_path set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_units}
set object_commands {get_ports get_pins get_cells get_clocks get_lib_cells get_nets list}
set exception_commands {create_generated_clock set_case_analysis set_disable_timing set_false_path
  set_max_delay set_min_delay set_multicycle_path set_clock_groups}

set failed 0
proc verdict {passed item detail} {
  puts [format "%-4s  %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} { set ::failed 1 }
}

foreach sdc $sdc_files {
  set name [file tail $sdc]
  if {![file exists $sdc]} { verdict 0 $name/file "missing"; continue }

  # Statements with the line they start on
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set statements {}
  set command_text ""
  set explained 0
  set previous ""
  set line_number 0
  foreach line $lines {
    incr line_number
    set trimmed [string trim $line]
    if {$command_text eq ""} {
      if {$trimmed eq ""} { set explained 0; set previous ""; continue }
      if {[string index $trimmed 0] eq "#"} { set explained 1; set previous ""; continue }
      set start $line_number
    }
    append command_text $line \n
    if {[string index $trimmed end] eq "\\" || ![info complete $command_text]} continue
    set command [lindex [regexp -inline {\S+} $command_text] 0]
    # A run of one exception command shares the comment above its first line
    set reasoned [expr {$explained || ($command eq $previous && $command in $exception_commands)}]
    lappend statements [list $start $command $command_text $reasoned]
    set explained 0
    set previous [expr {$reasoned ? $command : ""}]
    set command_text ""
  }

  # Plain SDC with resolved values
  set foreign {}
  set unresolved {}
  set unexplained {}
  foreach statement $statements {
    lassign $statement start command text reasoned
    if {$command ni $sdc_commands} { lappend foreign "line $start: $command" }
    # Names in braces are literal, and may hold brackets
    regsub -all {\{[^\{\}]*\}} $text {{}} bare
    if {[string first "\$" $bare] >= 0} { lappend unresolved "line $start: variable" }
    foreach {all inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$inner ni $object_commands} { lappend unresolved "line $start: \[$inner" }
    }
    if {$command in $exception_commands && !$reasoned} { lappend unexplained "line $start: $command" }
  }
  verdict [expr {![llength $foreign]}] $name/commands \
    [expr {[llength $foreign] ? "[llength $foreign] not SDC, first [lindex $foreign 0]" : "[llength $statements] SDC statements"}]
  verdict [expr {![llength $unresolved]}] $name/resolved \
    [expr {[llength $unresolved] ? "[llength $unresolved] unresolved, first [lindex $unresolved 0]" : "no variable or command substitution"}]
  verdict [expr {![llength $unexplained]}] $name/reasons \
    [expr {[llength $unexplained] ? "[llength $unexplained] exceptions without a comment, first [lindex $unexplained 0]" : "every exception has a comment"}]

  # Fresh sta session in an empty folder
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_sdc_check_[pid]]
  file delete -force $folder
  file mkdir $folder
  set script [open $folder/read.tcl w]
  puts $script "suppress_msg 1212"
  foreach library $kit(libs,ss) { puts $script [list read_liberty $library] }
  puts $script [list read_verilog $netlist]
  puts $script [list link_design $synth(top)]
  puts $script "puts \"SDC BEGIN\""
  puts $script [list read_sdc $sdc]
  puts $script {puts "SDC END [llength [all_clocks]] clocks"}
  close $script
  set status [catch {exec sh -c "cd $folder && sta -no_init -exit read.tcl" 2>@1} log]
  file delete -force $folder

  set reading 0
  set complaints {}
  set clocks ""
  foreach line [split $log \n] {
    if {$line eq "SDC BEGIN"} { set reading 1; continue }
    if {[regexp {^SDC END (\d+) clocks} $line -> clocks]} { set reading 0; continue }
    if {$reading && [regexp -nocase {^(\[?warning|\[?error)} $line]} { lappend complaints $line }
  }
  set read_ok [expr {!$status && $clocks ne "" && ![llength $complaints]}]
  verdict $read_ok $name/reads_alone [expr {$read_ok ? "$clocks clocks, no warning in a fresh sta session" :
    ($clocks eq "" ? "reading stopped: [lindex [split [string trim $log] \n] end]" : "[llength $complaints] warnings, first [lindex $complaints 0]")}]
}

exit $failed
