# =============================================================================
# detail_place.tcl       Electrical repair, legal placement and reports
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/5_2_scan_chains.odb ss
read_constraints $place(sdc)

estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals
}

# =============================================================================
# Reports
# =============================================================================
# Setup by clock at SS, estimated parasitics

estimate_parasitics -placement
set report [open $build_dir/5_place_timing.rpt w]
puts $report [format "%-14s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" violations]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $paths]} continue
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-14s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $report
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count $place(worst_paths) -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/5_place_paths.rpt

write_db $build_dir/5_3_place.odb
write_def $build_dir/5_3_place.def
