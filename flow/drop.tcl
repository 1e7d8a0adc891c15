# =============================================================================
# drop.tcl               Static IR drop of the placed design
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/5_2_place.odb $drop(corner)
read_constraints $place(sdc)
estimate_parasitics -placement
set block [ord::get_db_block]

# Estimated power: a uniform input activity, and each SRAM at its budget
set_power_activity -input -activity $drop(activity) -clock core_clk
# Tie cells have no input to take an activity from and read as infinite power
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIE*" *] -filter "direction == output"] \
  -density 0 -duty 0.5
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$drop(sram_mw) * 1e-3}]
  }
}
report_power > $build_dir/6_power.rpt

# One source file a rail: each bump is a pad on the M9 straps under it
set report [open $build_dir/6_drop.rpt w]
puts $report [format "%-6s %10s %10s %10s  %s" rail "supply (V)" "drop (mV)" "drop (%)" "limit $drop(limit_pct)%"]
foreach {net_name voltage} $drop(supply) {
  set sources $build_dir/6_bumps_$net_name.vsrc
  set channel [open $sources w]
  foreach line [split [string trim [read [set pads [open $build_dir/3_bumps.pads]]]] \n] {
    lassign $line pad_net x y size
    if {$pad_net eq $net_name} { puts $channel "$x,$y,$size,$voltage" }
  }
  close $pads
  close $channel

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::teeStringBegin
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build_dir/6_drop_$net_name.csv
  set messages [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*V} $messages -> worst]} {
    error "no worst-case drop in the report of $net_name"
  }
  set supply [expr {$net_name eq "VDD" ? $voltage : [dict get $drop(supply) VDD]}]
  set percent [expr {100.0 * $worst / $supply}]
  puts $report [format "%-6s %10.3f %10.2f %10.2f  %s" $net_name $voltage [expr {1e3 * $worst}] $percent \
    [expr {$percent <= $drop(limit_pct) ? "within" : "OVER"}]]
}
close $report
