# =============================================================================
# handoff_sdc.tcl        Written reasons added to a resolved mode SDC
# =============================================================================
# tclsh scripts/handoff_sdc.tcl WRITTEN PROJECT_SDC OUTPUT
# WRITTEN is OpenSTA's write_sdc of the mode as read on the routed database.
# Every exception in it gets the comments that stand above its source
# statement in the project SDC; one without a reason stops the script.

lassign $argv written_sdc project_sdc output_sdc

set exception_commands {create_generated_clock set_case_analysis set_disable_timing set_false_path
  set_max_delay set_min_delay set_multicycle_path set_clock_groups}
# Derates keep their reason where the project SDC gives one
set explained_commands {set_timing_derate}

# =============================================================================
# Project statements with their comments
# =============================================================================

proc is_ruled {line} { regexp {^\s*#\s*=+\s*$} $line }

# Statements of a file, each {command text comment}. A statement without a
# comment of its own takes the one above its if, or else the paragraph under
# its section title; the body of a proc is left out.
proc statements {lines inherited} {
  set found {}
  set comment {}
  set section {}
  set command_text ""
  set rules 0
  foreach line $lines {
    if {$command_text eq ""} {
      set trimmed [string trim $line]
      if {[is_ruled $line]} { set comment {}; set section {}; incr rules; continue }
      if {$trimmed eq ""} {
        if {$rules == 2} { set section $comment }
        set comment {}
        set rules 0
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        # A section title between two rules is no reason
        if {$rules == 1} continue
        lappend comment [string trim [string range $trimmed 1 end]]
        continue
      }
      if {$rules == 2} { set section $comment }
      set rules 0
    }
    append command_text $line \n
    if {[string index [string trimright $line] end] eq "\\" || ![info complete $command_text]} continue
    set text [string trim $command_text]
    set command_text ""
    set words [regexp -inline -all {\S+} $text]
    set command [lindex $words 0]
    set reason [expr {[llength $comment] ? $comment : ([llength $inherited] ? $inherited : $section)}]
    switch -- $command {
      proc {}
      if { lappend found {*}[statements [split [lindex $text 2] \n] $reason] }
      source {
        if {[regexp {file join \[file dirname \[info script\]\] (\S+)\]} $text -> name]} {
          lappend found {*}[file_statements [file join $::sdc_folder $name]]
        }
      }
      default { lappend found [list $command $text $reason] }
    }
    set comment {}
  }
  return $found
}

proc file_statements {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return [statements $lines {}]
}

set sdc_folder [file dirname $project_sdc]
set project [file_statements $project_sdc]

# Object patterns a statement names; a clock is known by its name alone
proc patterns {text} {
  if {[regexp {^create_(?:generated_)?clock\s.*-name\s+(\S+)} $text -> name]} { return [list $name] }
  set found {}
  foreach {all list} [regexp -inline -all {\[get_(?:ports|pins|cells|clocks|lib_cells|nets)\s+(?:-\S+\s+)*(\{[^\}]*\}|[^\]\s]+)\]} $text] {
    lappend found {*}[string trim $list "{}"]
  }
  return $found
}

# Case analysis must also agree on its value
proc case_value {text} {
  if {[regexp {^set_case_analysis\s+(\S+)} $text -> value]} { return $value }
  return ""
}

proc reasons_for {command text} {
  set names [patterns $text]
  set reasons {}
  foreach statement $::project {
    lassign $statement source_command source_text reason
    if {$source_command ne $command || ![llength $reason]} continue
    if {[case_value $source_text] ne [case_value $text]} continue
    set source_patterns [patterns $source_text]
    set matched [expr {![llength $names] && ![llength $source_patterns]}]
    foreach pattern $source_patterns {
      foreach name $names {
        if {[string match $pattern $name]} { set matched 1; break }
      }
      if {$matched} break
    }
    if {$matched && [join $reason " "] ni $reasons} { lappend reasons [join $reason " "] }
  }
  return $reasons
}

# Comment lines of at most 79 characters
proc comment_lines {paragraph} {
  set lines {}
  set line "#"
  foreach word [split $paragraph " "] {
    if {[string length "$line $word"] > 79 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# =============================================================================
# Hand-off SDC
# =============================================================================

set stream [open $written_sdc]
set written [split [read $stream] \n]
close $stream

set mode [file rootname [file tail $output_sdc]]
set out {}
lappend out "# [string repeat = 77]"
lappend out [format "# %-22s %s" [file tail $output_sdc] "Hand-off constraints of one mode, values resolved"]
lappend out "# [string repeat = 77]"
lappend out {*}[comment_lines "Written by the views stage with scripts/handoff_sdc.tcl from\
  $project_sdc, as read on the routed database with the clock trees built. Every\
  value is resolved, so the file reads without the project's files. Each input\
  and output delay counts from the clock arrival at the port register named by\
  -reference_pin, the register nearest the mean arrival of the port registers at\
  the slow corner. Regenerate it with make views rather than edit it."]
lappend out ""

set missing {}
set previous_reasons {}
set command_text ""
set delays_labelled 0
foreach line $written {
  if {$command_text eq ""} {
    # The timer's own section comments are left out
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  }
  append command_text $line \n
  if {[string index $line end] eq "\\" || ![info complete $command_text]} continue
  set text [string trimright $command_text \n]
  set command_text ""
  set command [lindex [regexp -inline {\S+} $text] 0]

  if {$command in {set_input_delay set_output_delay} && !$delays_labelled} {
    lappend out "" "# Port budgets"
    set delays_labelled 1
  }
  if {$command in $exception_commands || $command in $explained_commands} {
    set reasons [reasons_for $command $text]
    if {![llength $reasons] && $command in $exception_commands} { lappend missing [lindex [split $text \n] 0] }
    if {[llength $reasons] && $reasons ne $previous_reasons} {
      lappend out ""
      foreach reason $reasons { lappend out {*}[comment_lines $reason] }
    }
    set previous_reasons $reasons
  } else {
    set previous_reasons {}
  }
  lappend out {*}[split $text \n]
}

if {[llength $missing]} {
  puts stderr "[llength $missing] exceptions without a reason in $project_sdc:"
  foreach line $missing { puts stderr "  $line" }
  exit 1
}

set stream [open $output_sdc w]
puts $stream [join $out \n]
close $stream
puts "$output_sdc: [llength $written] lines written by the timer, reasons found for every exception"
