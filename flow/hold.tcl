# =============================================================================
# hold.tcl               Hold repair, round by round
# =============================================================================
# Each round of hold(rounds) repairs one mode in a session of its own, from
# the database that the round before wrote.
#
# The first round puts delay cells straight at the SRAM inputs, whose hold
# time is 50 ps at every corner (delay_macro_inputs below).
#
# A round with both corners loaded sees the slow corner's setup slack, so the
# repair leaves a path alone where a delay cell would break setup at SS: the
# staging buffer's SRAM inputs are the ends of long select paths and short
# data paths at once. With both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at FF too, so such a round leaves the
# crossings between core_clk and the divided clocks out (crossings 0), and
# rounds with one corner loaded, at FF and then at SS, repair them as
# sign-off sees them.
#
# The flow leaves scan_en free in every round. With scan_en held at 1, as in
# sign-off's shift mode, the timer passes no clock edge through a clock gate
# whose test enable is held, and the registers behind the gates would go
# untimed here although sign-off times them.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

proc round_file {index} {
  return 6_2_hold_[dict get [lindex $::hold(rounds) $index] name]
}

# SRAM data, address and control inputs below the hold margin, by pin name
proc macro_inputs_below {margin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set below [dict create]
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                  -endpoint_path_count 1 -slack_max $margin] {
    dict set below [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $below
}

# Delay cells straight at each SRAM input below the margin, one step a pass.
# The repair would put its delay cells inside the mux trees ahead of the
# staging buffer's data inputs, at several points on the long select paths,
# where their delay at SS adds up; a delay at the pin adds once.
proc delay_macro_inputs {margin cell passes} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set below [macro_inputs_below $margin]
    puts [format "macro inputs pass %d: %d pins below %.1f ps" $pass [dict size $below] $margin]
    if {![dict size $below]} break
    dict for {name slack} $below {
      set pin  [get_pins $name]
      set net  [get_nets -of_objects $pin]
      set base "hold_macro_${inserted}"
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -buffer_name $base -net_name ${base}_net
      incr inserted
    }
    detailed_placement
  }
  return $inserted
}

# =============================================================================
# One round in a session of its own
# =============================================================================

# Hold endpoints below the margin before the round's repair, by launch and
# capture clock, so that a round's delay cells can be traced to their paths
proc report_hold_pairs {report margin} {
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set key {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend key [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    }
    set key [join $key " -> "]
    dict incr pairs $key
  }
  dict for {key count} $pairs { puts $report [format "  below margin %6d  %s" $count $key] }
}

if {[info exists ::env(HOLD_ROUND)]} {
  set index   $::env(HOLD_ROUND)
  set round   [lindex $hold(rounds) $index]
  set mode    [dict get $round mode]
  set corners [dict get $round corners]
  set input   [expr {$index ? "[round_file [expr {$index - 1}]].odb" : $hold(input)}]
  set name    [round_file $index]

  load_checkpoint $build_dir/$input $corners
  set ::clock_tree_built 1
  read_constraints [dict get $finish(modes) $mode]
  foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # With both corners loaded, the divided clocks' FF latency holds the slow
  # corner's delays up to and through the divider (run r10: 103.3 ps against
  # 61.1 at the divider's output), so a crossing between core_clk and a
  # divided clock shows hold misses at FF that sign-off does not see. Such a
  # round leaves the crossings to the rounds with one corner loaded.
  if {[dict exists $round crossings] && ![dict get $round crossings]} {
    foreach divided {half_clk quarter_clk} {
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $divided]
      set_false_path -hold -from [get_clocks $divided] -to [get_clocks core_clk]
    }
  }

  # The forwarded clocks keep the alignment that the tree stage gave them
  set_dont_touch [get_nets $place(forwarded_clocks)]
  set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]

  set report [open $build_dir/$name.rpt w]
  puts $report "round [dict get $round name]: mode $mode, corners $corners, estimated parasitics"
  puts $report [format "before   setup %8.1f ps  hold %8.1f ps" [worst_slack -max] [worst_slack -min]]
  report_hold_pairs $report $hold(margin)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $build_dir/${name}_before_paths.rpt
  if {[dict exists $round macro_inputs]} {
    lassign [dict get $round macro_inputs] cell passes
    set inserted [delay_macro_inputs $hold(margin) $cell $passes]
    estimate_parasitics -placement
    puts $report "$inserted $cell at SRAM inputs"
  } else {
    repair_timing -hold -hold_margin $hold(margin) -setup_margin $hold(setup_margin)
  }
  detailed_placement

  # Slew and capacitance of the nets that the delay cells lengthened
  estimate_parasitics -placement
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  detailed_placement
  check_placement -verbose
  global_connect
  check_supply_pins

  estimate_parasitics -placement
  puts $report [format "after    setup %8.1f ps  hold %8.1f ps" [worst_slack -max] [worst_slack -min]]
  close $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/${name}_paths.rpt

  write_db $build_dir/$name.odb
  exit
}

# =============================================================================
# Rounds
# =============================================================================

for {set index 0} {$index < [llength $hold(rounds)]} {incr index} {
  set ::env(HOLD_ROUND) $index
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  set file [open $build_dir/[round_file $index].rpt]
  puts [read $file]
  close $file
}
file copy -force $build_dir/[round_file [expr {[llength $hold(rounds)] - 1}]].odb $build_dir/6_2_hold.odb
