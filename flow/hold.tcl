# =============================================================================
# hold.tcl               Hold repair at the fast corner
# =============================================================================
# A session of its own at FF: with the slow corner loaded as well, the divided
# clocks would take its latency up to the divider and show hold misses at the
# crossings that the fast corner alone does not have. Each mode gets its own
# session too, func first and then shift, where all three trees carry
# scan_clk and the divided ones lose the divider's delay.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set mode   [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set input  [dict get $hold(rounds) $mode input]
set output [dict get $hold(rounds) $mode output]

load_checkpoint $build_dir/$input ff
set ::clock_tree_built 1
read_constraints [dict get $hold(rounds) $mode sdc]
if {$mode eq "func"} {
  foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The forwarded clocks keep the alignment that the tree stage gave them
set_dont_touch [get_nets $place(forwarded_clocks)]

set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]
report_worst_slack -min
repair_timing -hold -hold_margin $hold(margin)
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/6_2_hold_paths_$mode.rpt

write_db $build_dir/$output
