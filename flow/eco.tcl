# =============================================================================
# eco.tcl                Timing repair on the routed database
# =============================================================================
# One round a session, at one corner with extracted parasitics: hold at FF,
# then setup at SS. A round that finds nothing to repair passes the database
# on unchanged.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set round  $::env(ECO_ROUND)
set corner [dict get $eco(rounds) $round corner]
set check  [dict get $eco(rounds) $round check]
set input  [dict get $eco(rounds) $round input]
set output [dict get $eco(rounds) $round output]

load_checkpoint $build_dir/$input $corner
set ::clock_tree_built 1
read_constraints $place(sdc)
foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]
extract_parasitics -ext_model_file $finish(rc_rules)

proc failing_endpoints {check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set margin [expr {$check eq "setup" ? $::eco(setup_margin) : $::eco(hold_margin)}]
  return [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

set before [failing_endpoints $check]
set report [open $build_dir/8_eco_$round.rpt w]
puts $report "round $round: $check at $corner, $before endpoints under the margin before repair"

if {$before} {
  # Only the nets of new, resized or moved cells are routed again
  set block [ord::get_db_block]
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$check eq "setup"} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_vt_swap
  } else {
    repair_timing -hold -hold_margin $eco(hold_margin)
  }
  detailed_placement
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set changed [dict size $touched]
  global_route -end_incremental
  detailed_route -output_drc $build_dir/8_eco_${round}_drc.rpt -droute_end_iter $route(end_iteration) \
    -bottom_routing_layer M2 -top_routing_layer [lindex $floorplan(signal_layers) end] -verbose 1
  set violations [drt::detailed_route_num_drvs]
  global_connect
  check_supply_pins

  extract_parasitics -ext_model_file $finish(rc_rules)
  set after [failing_endpoints $check]
  puts $report "rerouted $changed nets, $violations DRC violations, $after endpoints under the margin after repair"
  if {$violations} {
    close $report
    error "ECO round $round leaves $violations DRC violations"
  }
}
close $report
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/$output
