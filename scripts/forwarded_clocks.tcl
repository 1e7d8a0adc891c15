# =============================================================================
# forwarded_clocks.tcl   Forwarded clock arrival against its port registers
# =============================================================================
# Run once for each corner (CORNER=ss, then ff): with several corners loaded a
# generated clock's latency mixes them. For each forwarded clock the script
# gives the clock's arrival at its output pin, the mean arrival at the port
# registers of the interfaces it serves, and the difference. Before the clock
# tree is built the clock nets are unbuffered and the figures show only that
# the measurement runs.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
load_checkpoint $::env(DB) $corner
set ::clock_tree_built 1
read_constraints constraints/fhc_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Midway between the early and late arrival of the rising edge
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set report [open $build_dir/forwarded_clocks_$corner.rpt w]
puts $report [format "%-9s %-18s %9s %12s %12s %12s" clock interface registers "pin (ps)" "mean (ps)" "pin - mean"]
foreach {clock root interfaces} {
  fh_clk   half_clk    {fh_rx_* fh_tx_*}
  axi_aclk half_clk    {axi_*}
  ant_clk  quarter_clk {ant_dl_* ant_ul_*}
} {
  set ports [get_ports $interfaces]
  set inputs  [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
  set outputs [lmap port $ports { if {[get_property $port direction] ne "output" || [get_name $port] eq $clock} continue; set port }]

  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} { lappend clock_pins $candidate }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
  }
  set clock_pins [lsort -unique [lmap pin [join $clock_pins] { get_full_name $pin }]]

  set total 0.0
  foreach pin $clock_pins { set total [expr {$total + [arrival [get_pins $pin]]}] }
  set mean [expr {[llength $clock_pins] ? $total / [llength $clock_pins] : 0.0}]
  set at_pin [arrival [sta::get_port_pin [get_ports $clock]]]
  puts $report [format "%-9s %-18s %9d %12.1f %12.1f %12.1f" $clock [join $interfaces ,] [llength $clock_pins] \
    $at_pin $mean [expr {$at_pin - $mean}]]
}
close $report
