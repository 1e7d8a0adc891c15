# =============================================================================
# drop.tcl               Static IR drop of the placed design
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/5_3_place.odb $drop(corner)
read_constraints $place(sdc)
estimate_parasitics -placement
set block [ord::get_db_block]

# =============================================================================
# Estimated power
# =============================================================================
# Rates are given as densities per ps: with -activity and a named -clock the
# power engine gave every input port an infinite rate.

set core_period [get_property [get_clocks core_clk] period]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core|scan)_clk$}]
set_power_activity -input_ports [get_ports $data_inputs] -density [expr {$drop(activity) / $core_period}] -duty 0.5

# Tie cells have no input to take an activity from and read as infinite power
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIE*" *] -filter "direction == output"] \
  -density 0 -duty 0.5

# The power engine does not follow the clocks through the root muxes and gives
# the registers a propagated data rate, so every register clock pin and clock
# gate output is set to its clock's rate. The gates are held open, as in the
# sustained workload. The root muxes keep their propagated rate, because before
# the trees are built each drives a whole clock net from one point, and the
# engine ignored a density set on the core_clk mux.
foreach clock {core_clk half_clk quarter_clk} {
  set_power_activity -pins [all_registers -clock_pins -clock [get_clocks $clock]] \
    -density [expr {2.0 / [get_property [get_clocks $clock] period]}] -duty 0.5
}
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_power_activity -pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"] -density 0 -duty 1.0
foreach pin [get_pins -of_objects $clock_gates -filter "direction == output"] {
  set periods [lmap clock [get_property $pin clocks] { get_property $clock period }]
  set_power_activity -pins $pin -density [expr {2.0 / [tcl::mathfunc::min {*}$periods]}] -duty 0.5
}

# Each SRAM at its budget
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$drop(sram_mw) * 1e-3}]
  }
}
report_power > $build_dir/5_drop_power.rpt

# One source file a rail: each bump is a pad on the M9 straps under it
set report [open $build_dir/5_drop.rpt w]
puts $report [format "%-6s %10s %10s %10s  %s" rail "supply (V)" "drop (mV)" "drop (%)" "limit $drop(limit_pct)%"]
foreach {net_name voltage} $drop(supply) {
  set sources $build_dir/5_drop_bumps_$net_name.vsrc
  set channel [open $sources w]
  foreach line [split [string trim [read [set pads [open $build_dir/3_bumps.pads]]]] \n] {
    lassign $line pad_net x y size
    if {$pad_net eq $net_name} { puts $channel "$x,$y,$size,$voltage" }
  }
  close $pads
  close $channel

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::teeStringBegin
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build_dir/5_drop_$net_name.csv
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
