# =============================================================================
# hold.tcl               Hold repair at the fast corner
# =============================================================================
# A session of its own at FF: with the slow corner loaded as well, the divided
# clocks would take its latency up to the divider and show hold misses at the
# crossings that the fast corner alone does not have.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/6_1_clock_tree.odb ff
set ::clock_tree_built 1
read_constraints $place(sdc)
foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]
repair_timing -hold -hold_margin $clock_tree(hold_margin)
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/6_2_hold_paths.rpt

write_db $build_dir/6_2_hold.odb
