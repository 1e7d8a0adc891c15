# =============================================================================
# abstract_check.tcl     Timing abstract against flat timing at the ports
# =============================================================================
# tclsh scripts/abstract_check.tcl, with VIEWS (the views folder), OUT (a
# folder of its own) and ABSTRACT (the folder of the Liberty views under test,
# VIEWS by default). Each mode is timed at each corner flat from the netlist,
# the SPEF and the hand-off SDC of the mode, and then as the abstract in a top
# that keeps the specification's port budgets. In scan shift the forwarded
# clocks' arrivals are compared too. Flat results already in OUT are reused.

source flow/settings.tcl

set views_dir    $::env(VIEWS)
set out_dir      $::env(OUT)
set abstract_dir [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : $views_dir}]
set top          $synth(top)

# Port budgets of the specification (section 9.1), as shares of the period,
# by interface; scan shift keeps each share of the scan_clk period
set budget_share {fh_clk 0.40 axi_aclk 0.55 ant_clk 0.50 scan 0.40}
# Output loads of the specification in fF, forwarded clocks included
set load_ff      {fh_clk 4.0 axi_aclk 6.0 ant_clk 20.0 scan 4.0}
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

# Ports of each interface in a mode: the interface (a forwarded clock, or
# scan), the clock that the port is timed against, and the port
proc interface_ports {mode} {
  set ports {}
  foreach {forwarded spec} $::views(forwarded) {
    lassign $spec divided patterns
    set clock [expr {$mode eq "func" ? $divided : $::views(shift_clock)}]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$name ni [dict keys $::views(forwarded)]} { dict set ports $name [list $forwarded $clock $port] }
    }
  }
  if {$mode eq "shift"} {
    foreach port [get_ports $::views(shift_ports)] { dict set ports [get_full_name $port] [list scan $::views(shift_clock) $port] }
  }
  return $ports
}

# Clocks that the ports of a mode are timed against
proc reference_clocks {mode} {
  if {$mode ne "func"} { return [list $::views(shift_clock)] }
  return [lsort -unique [lmap {forwarded spec} $::views(forwarded) { lindex $spec 0 }]]
}

proc slack_or_none {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return none }
  return [format %.3f $slack]
}

# Slack of every interface port, setup and hold, rise and fall; in scan shift
# also the arrival of each forwarded clock, late and early, rise and fall, at
# its port
proc write_slacks {path mode} {
  set stream [open $path w]
  dict for {name spec} [interface_ports $mode] {
    set port [lindex $spec 2]
    set row [list $name [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [slack_or_none $port $property]
    }
    puts $stream [join $row \t]
  }
  if {$mode eq "shift"} {
    foreach forwarded [dict keys $::views(forwarded)] {
      set pin [sta::get_port_pin [get_ports $forwarded]]
      set row [list $forwarded clock]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend row [slack_or_none $pin $property]
      }
      puts $stream [join $row \t]
    }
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
# Flat timing of one mode and corner
# =============================================================================
# Common path credit is switched off, since the abstract gives none; the
# credit it forgoes is recorded beside the slacks.

# The kit's SIMPLE views put timing groups on output pins
if {[info commands suppress_msg] ne ""} { suppress_msg 1212 }

if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "flat"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  if {[info commands set_thread_count] ne ""} { set_thread_count $thread_count }
  foreach library $kit(libs,$corner) { read_liberty $library }
  read_verilog $views_dir/$top.v
  link_design $top
  read_spef $views_dir/$top.spef
  read_sdc $views_dir/${top}_$mode.sdc
  if {$mode eq "shift"} { unset_case_analysis [get_ports $views(shift_enable)] }

  # Clock arrival at the reference register of each clock that ports are
  # timed against, as the timer takes it for input and output delays at each
  # check. The timer does not take the register's own early or late arrival
  # for an output delay.
  set stream [open $views_dir/${top}_$mode.sdc]
  set text [read $stream]
  close $stream
  set sta_crpr_enabled 0
  # A generated clock has its period only once the timer has run
  sta::worst_slack_cmd max
  set references [open $out_dir/references_${mode}_$corner.txt w]
  foreach divided [reference_clocks $mode] {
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
  write_slacks $out_dir/flat_credit_${mode}_$corner.tsv $mode
  set sta_crpr_enabled 0
  write_slacks $out_dir/flat_${mode}_$corner.tsv $mode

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
# Abstract in a top of one mode and corner
# =============================================================================
# In the functional mode the top declares core_clk at its input and the
# forwarded clocks as divided clocks on the block's pins; in scan shift it
# declares scan_clk. The port budgets count from the mean register arrival
# that the flat timing gives, against ideal outside clocks.

if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "context"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  read_liberty -max $abstract_dir/${top}_${mode}_${corner}_late.lib
  read_liberty -min $abstract_dir/${top}_${mode}_${corner}_early.lib
  read_liberty [lsearch -inline $kit(libs,$corner) *INVBUF_RVT*]
  read_verilog $out_dir/context.v
  link_design ${top}_context

  # Period, input and output reference arrivals of each clock that the ports
  # are timed against, from the flat timing
  set reference [read_table $out_dir/references_${mode}_$corner.txt]

  # Uncertainty as in the block, since the abstract carries none
  if {$mode eq "func"} {
    set core_period $synth(period_ps)
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup [expr {$setup_share * $core_period}] [get_clocks core_clk]
    foreach {forwarded spec} $views(forwarded) {
      set divide [expr {[lindex $spec 0] eq "half_clk" ? 2 : 4}]
      create_generated_clock -name $forwarded -source [get_pins u_$top/core_clk] -divide_by $divide [get_pins u_$top/$forwarded]
      set_clock_uncertainty -setup [expr {$setup_share * $divide * $core_period}] [get_clocks $forwarded]
    }
  } else {
    set shift_clock $views(shift_clock)
    set scan_period [lindex [dict get $reference $shift_clock] 0]
    create_clock -name $shift_clock -period $scan_period [get_ports $shift_clock]
    set_clock_uncertainty -setup [expr {$setup_share * $scan_period}] [get_clocks $shift_clock]
  }
  set_propagated_clock [all_clocks]

  foreach divided [dict keys $reference] {
    set period [lindex [dict get $reference $divided] 0]
    create_clock -name ${divided}_outside -period $period -waveform [list 0 [expr {$period / 2.0}]]
    set_clock_uncertainty -setup [expr {$setup_share * $period}] [get_clocks ${divided}_outside]
  }
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # The block's own derates are in its arcs
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 1.0 [get_cells u_$top]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_$top]

  dict for {name spec} [interface_ports $mode] {
    lassign $spec interface divided port
    lassign [dict get $reference $divided] period input_late input_early output_late output_early
    set budget [expr {[dict get $budget_share $interface] * $period}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock ${divided}_outside -max [expr {$budget + $input_late}] $port
      set_input_delay -clock ${divided}_outside -min $input_early $port
    } else {
      set_output_delay -clock ${divided}_outside -max [expr {$budget - $output_late}] $port
      set_output_delay -clock ${divided}_outside -min [expr {-$output_early}] $port
      set_load [dict get $load_ff $interface] $port
    }
  }
  foreach forwarded [dict keys $views(forwarded)] { set_load [dict get $load_ff $forwarded] [get_ports $forwarded] }
  # Every input, the clocks too, is driven as the hand-off SDC drives it
  set_driving_cell -lib_cell [lindex $input_driver 0] -pin [lindex $input_driver 1] [all_inputs]

  write_slacks $out_dir/context_${mode}_$corner.tsv $mode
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

foreach mode $views(modes) {
  foreach corner $views(corners) {
    set started [clock seconds]
    set case ${mode}_$corner
    foreach file [list $views_dir/$top.v $views_dir/$top.spef $views_dir/${top}_$mode.sdc \
                    $abstract_dir/${top}_${case}_late.lib $abstract_dir/${top}_${case}_early.lib] {
      if {![file exists $file]} { error "abstract check: $file is missing" }
    }
    file delete $out_dir/context_$case.tsv
    foreach step {flat context} {
      if {$step eq "flat" && [file exists $out_dir/flat_$case.tsv] && [file exists $out_dir/context.v]} continue
      if {[catch {exec env CHECK_STEP=$step MODE=$mode CORNER=$corner sta -no_init -exit scripts/abstract_check.tcl \
                    > $out_dir/${step}_$case.log 2>@1} message]} {
        error "abstract check: the $step session of mode $mode at $corner failed, see $out_dir/${step}_$case.log"
      }
    }

    set flat    [read_table $out_dir/flat_$case.tsv]
    set credit  [read_table $out_dir/flat_credit_$case.tsv]
    set context [read_table $out_dir/context_$case.tsv]

    set rows [open $out_dir/abstract_check_$case.tsv w]
    puts $rows [join {port direction check edge flat abstract difference credit} \t]
    foreach check {setup hold arrival} { set worst($check) {0.0 -} ; set worst_credit($check) {0.0 -} }
    set compared 0
    set misses {}
    dict for {name values} $flat {
      if {![dict exists $context $name]} { lappend misses "$name missing in the abstract's top"; continue }
      set direction [lindex $values 0]
      # A forwarded clock's row holds its arrivals, late and early
      set checks [expr {$direction eq "clock" ? {arrival arrival arrival arrival} : {setup setup hold hold}}]
      set edges [expr {$direction eq "clock" ? {late_rise late_fall early_rise early_fall} : {rise fall rise fall}}]
      foreach index {1 2 3 4} check $checks edge $edges {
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
        set lost [expr {$check eq "arrival" ? 0.0 : $credit_slack - $flat_slack}]
        puts $rows [join [list $name $direction $check $edge $flat_slack $abstract_slack [format %.3f $difference] [format %.3f $lost]] \t]
        if {abs($difference) > abs([lindex $worst($check) 0])} { set worst($check) [list $difference "$name $edge"] }
        if {$lost > [lindex $worst_credit($check) 0]} { set worst_credit($check) [list $lost "$name $edge"] }
        if {abs($difference) > $tolerance_ps} {
          lappend misses [format "%s %s %s: flat %.1f ps, abstract %.1f ps, difference %+.1f ps" $name $check $edge $flat_slack $abstract_slack $difference]
        }
      }
    }
    close $rows

    puts $report "Mode $mode, corner $corner: [dict size $flat] ports, $compared slacks and arrivals compared, [expr {[clock seconds] - $started}] s"
    foreach check [expr {$mode eq "func" ? {setup hold} : {setup hold arrival}}] {
      lassign $worst($check) difference where
      lassign $worst_credit($check) lost credit_where
      puts $report [format "  %-7s worst difference %+7.2f ps at %-24s credit forgone up to %6.2f ps at %s" \
        $check $difference $where $lost $credit_where]
    }
    foreach miss $misses { puts $report "  MISS  $miss" }
    puts $report ""
    set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
    if {[llength $misses]} { set failed 1 }
    lappend summary "$verdict  abstract_check/$mode/$corner: [llength $misses] of $compared outside $tolerance_ps ps"
  }
}

foreach line $summary { puts $report $line }
close $report
set stream [open $out_dir/abstract_check.rpt]
puts [read $stream]
close $stream
exit $failed
