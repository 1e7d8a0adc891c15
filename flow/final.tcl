# =============================================================================
# final.tcl              Fill, extraction, final netlist and timing
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

# =============================================================================
# Timing of one mode and corner
# =============================================================================
# A generated clock's latency mixes corners when several are loaded, so every
# mode and corner gets a session of its own, started from the main one.

if {[info exists ::env(FINAL_MODE)]} {
  set mode   $::env(FINAL_MODE)
  set corner $::env(FINAL_CORNER)
  load_checkpoint $build_dir/final.odb $corner
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_constraints [dict get $finish(modes) $mode]
  # With scan_en held at 1 the timer passes no clock edge through a clock gate
  # whose test enable is held, so in shift mode it is left free, as in the
  # hold stage, and the registers behind the gates are timed as sign-off
  # times them
  if {$mode ne "func"} {
    foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
  }
  set_propagated_clock [all_clocks]

  set report [open $build_dir/final_timing_${mode}_$corner.rpt w]
  puts $report "mode $mode, corner $corner, extracted parasitics"
  puts $report [format "%-14s %-6s %10s %12s %10s" clock check "WNS (ps)" "TNS (ps)" violations]
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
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
      puts $report [format "%-14s %-6s %10.1f %12.1f %10d" $clock $check $worst $total $failing]
    }
  }
  close $report

  report_checks -path_delay min_max -group_path_count $place(worst_paths) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/final_paths_${mode}_$corner.rpt
  exit
}

load_checkpoint $build_dir/8_eco3.odb [lindex $finish(corners) 0]

# =============================================================================
# Fill
# =============================================================================

filler_placement $finish(fill_cells)
check_placement -verbose

global_connect
check_supply_pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals
}

# =============================================================================
# Database, layout and netlist
# =============================================================================
# Written ahead of extraction, which drops the router's patches

write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# =============================================================================
# Extraction
# =============================================================================
# The kit has one set of RC rules, so one SPEF serves both corners

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $finish(rc_rules)
write_spef $build_dir/final.spef

# =============================================================================
# Timing
# =============================================================================

foreach mode [dict keys $finish(modes)] {
  foreach corner $finish(corners) {
    set ::env(FINAL_MODE)   $mode
    set ::env(FINAL_CORNER) $corner
    exec openroad -no_init -exit flow/final.tcl >@ stdout 2>@ stderr
    set report [open $build_dir/final_timing_${mode}_$corner.rpt]
    puts [read $report]
    close $report
  }
}
