# =============================================================================
# abstract_check.tcl     Timing abstract against flat timing at the ports
# =============================================================================
# tclsh scripts/abstract_check.tcl, with VIEWS (the views folder), OUT (a
# folder of its own) and ABSTRACT (the folder of the Liberty views under test,
# VIEWS by default). Each corner is timed flat from the netlist, the SPEF and
# the hand-off SDC, and then as the abstract in a top that keeps the
# specification's port budgets. Flat results already in OUT are reused.

source flow/settings.tcl

set views_dir    $::env(VIEWS)
set out_dir      $::env(OUT)
set abstract_dir [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : $views_dir}]
set top          $synth(top)

# Port budgets of the specification (section 9.1), as shares of the period
set budget_share {fh_clk 0.40 axi_aclk 0.55 ant_clk 0.50}
# Output loads of the specification in fF, forwarded clocks included
set load_ff      {fh_clk 4.0 axi_aclk 6.0 ant_clk 20.0}
set input_driver {BUFx4_ASAP7_75t_R Y}
# Uncertainty of the specification: 8 ps for hold, 3% of the period for setup
set hold_uncertainty 8.0
set setup_share      0.03

# An input pin of the abstract gives the driving cell its whole port net as
# one capacitance, where flat timing sees the wire's resistance shield part of
# it. The driving cell's edge then differs at the pin, which moves a check by
# up to 6 ps on the port nets of 10 to 11 fF; the interpolation between table
# points adds under 0.5 ps.
set tolerance_ps 6.0

# Ports of each forwarded clock, and its divided clock
proc interface_ports {} {
  set ports {}
  foreach {forwarded spec} $::views(forwarded) {
    lassign $spec divided patterns
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$name ni [dict keys $::views(forwarded)]} { dict set ports $name [list $forwarded $divided $port] }
    }
  }
  return $ports
}

proc slack_or_none {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return none }
  return [format %.3f $slack]
}

# Slack of every interface port, setup and hold, rise and fall
proc write_slacks {path} {
  set stream [open $path w]
  dict for {name spec} [interface_ports] {
    set port [lindex $spec 2]
    set row [list $name [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [slack_or_none $port $property]
    }
    puts $stream [join $row \t]
  }
  close $stream
}

proc read_table {path} {
  if {![file exists $path]} { error "abstract check: $path is missing" }
  set stream [open $path]
  set rows {}
  foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 2} { error "abstract check: unreadable line in $path: $line" }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $rows
}

# =============================================================================
# Flat timing of one corner
# =============================================================================
# Common path credit is switched off, since the abstract gives none; the
# credit it forgoes is recorded beside the slacks.

# The kit's SIMPLE views put timing groups on output pins
if {[info commands suppress_msg] ne ""} { suppress_msg 1212 }

if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "flat"} {
  set corner $::env(CORNER)
  if {[info commands set_thread_count] ne ""} { set_thread_count $thread_count }
  foreach library $kit(libs,$corner) { read_liberty $library }
  read_verilog $views_dir/$top.v
  link_design $top
  read_spef $views_dir/$top.spef
  read_sdc $views_dir/${top}_$views(mode).sdc

  # Clock arrival at the reference register of each divided clock, as the
  # timer takes it for input and output delays at each check. The timer does
  # not take the register's own early or late arrival for an output delay.
  set stream [open $views_dir/${top}_$views(mode).sdc]
  set text [read $stream]
  close $stream
  set sta_crpr_enabled 0
  # A generated clock has its period only once the timer has run
  sta::worst_slack_cmd max
  set references [open $out_dir/references_$corner.txt w]
  foreach divided [lsort -unique [lmap {forwarded spec} $views(forwarded) { lindex $spec 0 }]] {
    set period [get_property [get_clocks $divided] period]
    if {![regexp "set_clock_uncertainty -setup (\\S+) $divided\n" $text -> setup_uncertainty] ||
        ![regexp "set_clock_uncertainty -hold (\\S+) $divided\n" $text -> hold_uncertainty]} {
      error "abstract check: no uncertainty of $divided in the hand-off SDC"
    }
    set row [list $divided $period]
    foreach {command check} {set_input_delay max set_input_delay min set_output_delay max set_output_delay min} {
      set pattern "$command (\\S+) -clock \\\[get_clocks \\{$divided\\}\\\] -$check -add_delay -reference_pin \\\[get_pins \\{(\\S+)\\}\\\] \\\[get_ports \\{(\\S+)\\}\\\]"
      set path ""
      foreach {all delay pin port} [regexp -all -inline $pattern $text] {
        set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $check] 0]
        if {$path ne ""} break
      }
      if {$path eq ""} { error "abstract check: no $check path through a port of $divided with $command" }
      if {$command eq "set_input_delay"} {
        set arrival [expr {[get_property [lindex [get_property $path points] 0] arrival] - $delay}]
      } elseif {$check eq "max"} {
        set arrival [expr {[$path data_required_time] * 1e12 - $period + $setup_uncertainty + $delay}]
      } else {
        set arrival [expr {[$path data_required_time] * 1e12 - $hold_uncertainty + $delay}]
      }
      lappend row [format %.3f $arrival]
    }
    puts $references [join $row \t]
  }
  close $references

  set sta_crpr_enabled 1
  write_slacks $out_dir/flat_credit_$corner.tsv
  set sta_crpr_enabled 0
  write_slacks $out_dir/flat_$corner.tsv

  # Top of the context: every port of the block passed through
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} { dict lappend buses $base $index } else { dict set buses $name {} }
    set direction($name) [get_property $port direction]
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    if {[llength $indices]} {
      set dir $direction($base\[[lindex $indices 0]\])
      lappend declarations "  $dir \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    } else {
      lappend declarations "  $direction($base) $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set stream [open $out_dir/context.v w]
  puts $stream "module ${top}_context ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $top u_$top ("
  puts $stream [join $connections ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  exit
}

# =============================================================================
# Abstract in a top of one corner
# =============================================================================
# The top declares core_clk at its input, the forwarded clocks as divided
# clocks on the block's pins, and the port budgets from the mean register
# arrival that the flat timing gives, against ideal outside clocks.

if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "context"} {
  set corner $::env(CORNER)
  read_liberty -max $abstract_dir/${top}_${corner}_late.lib
  read_liberty -min $abstract_dir/${top}_${corner}_early.lib
  read_liberty [lsearch -inline $kit(libs,$corner) *INVBUF_RVT*]
  read_verilog $out_dir/context.v
  link_design ${top}_context

  # Uncertainty as in the block, since the abstract carries none
  set core_period $synth(period_ps)
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup [expr {$setup_share * $core_period}] [get_clocks core_clk]
  foreach {forwarded spec} $views(forwarded) {
    set divide [expr {[lindex $spec 0] eq "half_clk" ? 2 : 4}]
    create_generated_clock -name $forwarded -source [get_pins u_$top/core_clk] -divide_by $divide [get_pins u_$top/$forwarded]
    set_clock_uncertainty -setup [expr {$setup_share * $divide * $core_period}] [get_clocks $forwarded]
  }
  set_propagated_clock [all_clocks]

  set stream [open $out_dir/references_$corner.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] divided period input_late input_early output_late output_early
    create_clock -name ${divided}_outside -period $period -waveform [list 0 [expr {$period / 2.0}]]
    set_clock_uncertainty -setup [expr {$setup_share * $period}] [get_clocks ${divided}_outside]
    set reference($divided) [list $period $input_late $input_early $output_late $output_early]
  }
  close $stream
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # The block's own derates are in its arcs
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 1.0 [get_cells u_$top]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_$top]

  dict for {name spec} [interface_ports] {
    lassign $spec forwarded divided port
    lassign $reference($divided) period input_late input_early output_late output_early
    set budget [expr {[dict get $budget_share $forwarded] * $period}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock ${divided}_outside -max [expr {$budget + $input_late}] $port
      set_input_delay -clock ${divided}_outside -min $input_early $port
    } else {
      set_output_delay -clock ${divided}_outside -max [expr {$budget - $output_late}] $port
      set_output_delay -clock ${divided}_outside -min [expr {-$output_early}] $port
      set_load [dict get $load_ff $forwarded] $port
    }
  }
  dict for {forwarded load} $load_ff { set_load $load [get_ports $forwarded] }
  # Every input, core_clk too, is driven as the hand-off SDC drives it
  set_driving_cell -lib_cell [lindex $input_driver 0] -pin [lindex $input_driver 1] [all_inputs]

  write_slacks $out_dir/context_$corner.tsv
  exit
}

# =============================================================================
# Comparison
# =============================================================================

file mkdir $out_dir
set failed 0
set summary {}
set report [open $out_dir/abstract_check.rpt w]
puts $report "Views      $views_dir"
puts $report "Abstract   $abstract_dir"
puts $report "Tolerance  $tolerance_ps ps, abstract less flat, common path credit off in both"
puts $report ""

foreach corner $finish(corners) {
  set started [clock seconds]
  foreach file [list $views_dir/$top.v $views_dir/$top.spef $views_dir/${top}_$views(mode).sdc \
                  $abstract_dir/${top}_${corner}_late.lib $abstract_dir/${top}_${corner}_early.lib] {
    if {![file exists $file]} { error "abstract check: $file is missing" }
  }
  file delete $out_dir/context_$corner.tsv
  foreach step {flat context} {
    if {$step eq "flat" && [file exists $out_dir/flat_$corner.tsv] && [file exists $out_dir/context.v]} continue
    if {[catch {exec env CHECK_STEP=$step CORNER=$corner sta -no_init -exit scripts/abstract_check.tcl \
                  > $out_dir/${step}_$corner.log 2>@1} message]} {
      error "abstract check: the $step session at $corner failed, see $out_dir/${step}_$corner.log"
    }
  }

  set flat    [read_table $out_dir/flat_$corner.tsv]
  set credit  [read_table $out_dir/flat_credit_$corner.tsv]
  set context [read_table $out_dir/context_$corner.tsv]

  set rows [open $out_dir/abstract_check_$corner.tsv w]
  puts $rows [join {port direction check edge flat abstract difference credit} \t]
  foreach check {setup hold} { set worst($check) {0.0 -} ; set worst_credit($check) {0.0 -} }
  set compared 0
  set misses {}
  dict for {name values} $flat {
    if {![dict exists $context $name]} { lappend misses "$name missing in the abstract's top"; continue }
    set direction [lindex $values 0]
    foreach index {1 2 3 4} check {setup setup hold hold} edge {rise fall rise fall} {
      set flat_slack [lindex $values $index]
      set abstract_slack [lindex [dict get $context $name] $index]
      set credit_slack [lindex [dict get $credit $name] $index]
      if {$flat_slack eq "none" && $abstract_slack eq "none"} continue
      if {$flat_slack eq "none" || $abstract_slack eq "none"} {
        lappend misses "$name $check $edge: flat $flat_slack, abstract $abstract_slack"
        continue
      }
      incr compared
      set difference [expr {$abstract_slack - $flat_slack}]
      set lost [expr {$credit_slack - $flat_slack}]
      puts $rows [join [list $name $direction $check $edge $flat_slack $abstract_slack [format %.3f $difference] [format %.3f $lost]] \t]
      if {abs($difference) > abs([lindex $worst($check) 0])} { set worst($check) [list $difference "$name $edge"] }
      if {$lost > [lindex $worst_credit($check) 0]} { set worst_credit($check) [list $lost "$name $edge"] }
      if {abs($difference) > $tolerance_ps} {
        lappend misses [format "%s %s %s: flat %.1f ps, abstract %.1f ps, difference %+.1f ps" $name $check $edge $flat_slack $abstract_slack $difference]
      }
    }
  }
  close $rows

  puts $report "Corner $corner: [dict size $flat] interface ports, $compared slacks compared, [expr {[clock seconds] - $started}] s"
  foreach check {setup hold} {
    lassign $worst($check) difference where
    lassign $worst_credit($check) lost credit_where
    puts $report [format "  %-6s worst difference %+7.2f ps at %-24s credit forgone up to %6.2f ps at %s" \
      $check $difference $where $lost $credit_where]
  }
  foreach miss $misses { puts $report "  MISS  $miss" }
  puts $report ""
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  if {[llength $misses]} { set failed 1 }
  lappend summary "$verdict  abstract_check/$corner: [llength $misses] of $compared slacks outside $tolerance_ps ps"
}

foreach line $summary { puts $report $line }
close $report
set stream [open $out_dir/abstract_check.rpt]
puts [read $stream]
close $stream
exit $failed
