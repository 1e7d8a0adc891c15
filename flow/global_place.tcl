# =============================================================================
# global_place.tcl       Timing-driven global placement
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/4_scan.odb ss
read_constraints $place(sdc)
check_constrained

if {$place(timing_driven)} {
  global_placement -timing_driven -density $place(density)
} else {
  global_placement -density $place(density)
}

global_connect
check_supply_pins

write_db $build_dir/5_1_global_place.odb
