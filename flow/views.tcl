# =============================================================================
# views.tcl              Hand-off views of the routed block
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set views_dir $build_dir/views
file mkdir $views_dir

# =============================================================================
# Timing model of one corner
# =============================================================================
# With several corners loaded the fast model takes the slow clock-to-output,
# so each corner is written in a session of its own, started from the main one.

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  load_checkpoint $build_dir/final.odb $corner
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1

  # The model would count each input's driving cell into every arc, so the
  # constraints are read with set_driving_cell ignored
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  read_constraints [dict get $finish(modes) $views(mode)]
  rename set_driving_cell {}
  rename set_driving_cell_ignored set_driving_cell

  set_propagated_clock [all_clocks]
  write_timing_model -library_name $synth(top)_$corner -cell_name $synth(top) $views_dir/$synth(top)_$corner.lib
  exit
}

# =============================================================================
# Abstract, netlist, parasitics and constraints
# =============================================================================

load_checkpoint $build_dir/final.odb [lindex $finish(corners) 0]
write_abstract_lef -bloat_occupied_layers $views_dir/$synth(top).lef

file copy -force $build_dir/final.v $views_dir/$synth(top).v
file copy -force $build_dir/final.spef $views_dir/$synth(top).spef
foreach sdc [concat [dict values $finish(modes)] $views(included_sdc)] {
  file copy -force $sdc $views_dir
}

foreach corner $finish(corners) {
  set ::env(VIEW_CORNER) $corner
  exec openroad -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
}
