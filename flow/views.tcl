# =============================================================================
# views.tcl              Hand-off views of the routed block
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set views_dir $build_dir/views
file mkdir $views_dir

# Hand-off constraints of one mode
# The project SDC is read as sign-off reads it, after the parasitics and with
# the trees built, and written back with every value resolved.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  load_checkpoint $build_dir/final.odb $views(sdc_corner)
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_constraints [dict get $finish(modes) $mode]
  set_propagated_clock [all_clocks]

  set resolved $views_dir/$synth(top)_${mode}_resolved.sdc
  write_sdc -no_timestamp -digits 4 $resolved
  exec tclsh scripts/handoff_sdc.tcl $resolved [dict get $finish(modes) $mode] $views_dir/$synth(top)_$mode.sdc >@ stdout 2>@ stderr
  file delete $resolved
  exit
}

# Timing abstract of one mode and corner
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner is written in a session of its own. The driving cells would
# count into every arc and the abstract sets its own port delays, so the
# hand-off SDC is read without either.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set abstract_mode $::env(VIEW_ABSTRACT_MODE)
  load_checkpoint $build_dir/final.odb $corner
  read_spef $build_dir/final.spef

  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command ${command}_kept
    proc $command {args} {}
  }
  read_sdc $views_dir/$synth(top)_$abstract_mode.sdc
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename ${command}_kept $command
  }
  if {$abstract_mode eq "shift"} { unset_case_analysis [get_ports $views(shift_enable)] }

  source scripts/timing_abstract.tcl
  exit
}

# Layout, abstract and netlist. Liberty views of an earlier build would stay
# beside the new ones under names that the stage no longer writes.
file delete {*}[glob -nocomplain $views_dir/*.lib]
load_checkpoint $build_dir/final.odb [lindex $finish(corners) 0]
write_abstract_lef -bloat_occupied_layers $views_dir/$synth(top).lef

file copy -force $build_dir/final.gds $views_dir/$synth(top).gds
file copy -force $build_dir/final.v $views_dir/$synth(top).v

# The kit's extraction rules hold one process corner, and sign-off extracts
# once with them for every corner. The one SPEF therefore stands for the
# maximum RC of the slow corner and the minimum RC of the fast one alike.
file copy -force $build_dir/final.spef $views_dir/$synth(top).spef

# Constraints by mode, timing abstract by mode and corner
foreach mode [dict keys $finish(modes)] {
  set ::env(VIEW_MODE) $mode
  exec openroad -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
}
unset ::env(VIEW_MODE)

foreach abstract_mode $views(modes) {
  set ::env(VIEW_ABSTRACT_MODE) $abstract_mode
  foreach corner $views(corners) {
    set ::env(VIEW_CORNER) $corner
    exec openroad -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
  }
}
