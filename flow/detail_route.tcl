# =============================================================================
# detail_route.tcl       Detailed routing, DRC and antenna checks
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/7_1_global_route.odb [lindex $route(corners) 0]

# =============================================================================
# Detailed route
# =============================================================================

set route_options [list -output_drc $build_dir/7_2_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]

# =============================================================================
# Antennas
# =============================================================================
# One more repair and routing round if the first route breaks the rules

set antenna_nets [check_antennas -report_file $build_dir/7_2_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
  detailed_route {*}$route_options
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $build_dir/7_2_antennas.rpt]
}

# =============================================================================
# Checks
# =============================================================================

set report [open $build_dir/7_2_route.rpt w]
puts $report [format "%-24s %8d" "DRC violations" $violations]
puts $report [format "%-24s %8d" "antenna violations" $antenna_nets]
close $report

if {$violations || $antenna_nets || ![design_is_routed -verbose]} {
  write_db $build_dir/7_2_route_failed.odb
  error "detailed routing leaves $violations DRC and $antenna_nets antenna violations, see $build_dir/7_2_route_drc.rpt"
}

write_db $build_dir/7_2_route.odb
