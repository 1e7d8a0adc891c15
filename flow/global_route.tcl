# =============================================================================
# global_route.tcl       Global routing, antenna and timing repair
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

# Global route from scratch; the congestion table goes to the overflow report
proc route_globally {step} {
  utl::teeStringBegin
  global_route -congestion_iterations $::route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $::build_dir/7_1_congestion.rpt
  set messages [utl::teeStringEnd]
  set total {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
  if {![regexp {Final congestion report:\n(.*?\n)Total} $messages -> table]
      || ![regexp -line $total $messages line resource demand usage horizontal vertical overflow]} {
    error "global route ($step) printed no congestion table"
  }
  regexp -line {Total wirelength: (\d+) um} $messages -> wire_length
  set report [open $::build_dir/7_1_overflow.rpt a]
  puts $report "$step: $overflow overflow, $wire_length um of wire\n$table$line\n"
  close $report
  return $overflow
}

set corners [expr {$route(repair_timing) ? $route(corners) : [lindex $route(corners) 0]}]
load_checkpoint $build_dir/6_2_hold.odb $corners
file delete $build_dir/7_1_overflow.rpt $build_dir/7_1_congestion.rpt

# =============================================================================
# Global route
# =============================================================================

foreach {layer adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [route_globally "global route"]
set changed 0

# =============================================================================
# Antennas
# =============================================================================
# The kit's LEFs carry no antenna rules and no diode cell, so on ASAP7 this
# finds nothing to repair

if {[repair_antennas -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set changed 1
}

# =============================================================================
# Timing repair
# =============================================================================
# Slew, setup and hold are repaired again with global-route parasitics and
# both corners loaded, since routed hold came out 23 to 30 ps below the
# placement estimate (runs r07 and r08) and the hold stage's delay cells left
# long nets over the slew limit. route(repair_timing) 0 skips it.

if {$route(repair_timing)} {
  set ::clock_tree_built 1
  read_constraints $place(sdc)
  foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
  set_propagated_clock [all_clocks]
  set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]
  # With both corners loaded the divided clocks take the slow latency through
  # the divider at FF too (see hold.tcl). Run r11 repaired the crossings here
  # after the hold rounds with one corner loaded had repaired them as sign-off
  # sees them, and added 1,318 hold buffers (run r10: 252). With
  # route(crossings) 0 the crossings' hold is left to the ECO stage, which
  # repairs it at FF and at SS alone with extracted parasitics.
  if {!$route(crossings)} {
    foreach divided {half_clk quarter_clk} {
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $divided]
      set_false_path -hold -from [get_clocks $divided] -to [get_clocks core_clk]
    }
  }
  estimate_parasitics -global_routing

  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_vt_swap
  repair_timing -hold -hold_margin $route(hold_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  check_placement -verbose
  global_connect
  check_supply_pins
  set changed 1
}

# =============================================================================
# Overflow
# =============================================================================
# Incremental routes print no congestion table, so after any repair the whole
# design is routed again for the final figures.

if {$changed} {
  set overflow [route_globally "after repair"]
}
if {$overflow > 0} {
  error "global route leaves $overflow overflow, see $build_dir/7_1_congestion.rpt"
}

write_db $build_dir/7_1_global_route.odb
