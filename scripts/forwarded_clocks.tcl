# =============================================================================
# forwarded_clocks.tcl   Forwarded clock arrival against its port registers
# =============================================================================
# Run once for each corner (CORNER=ss, then ff): with several corners loaded a
# generated clock's latency mixes them.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

# Alignment limits of the specification, ps, by forwarded clock
set limit {fh_clk 30.0 axi_aclk 30.0 ant_clk 30.0}

# A leaf net with more sinks than this means the clock nets are not buffered
set unbuffered_fanout 100

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {ss ff}} { error "CORNER must be ss or ff, not '$corner'" }
foreach library $kit(libs,$corner) {
  if {![file exists $library]} { error "missing $corner view $library" }
}

load_checkpoint $::env(DB) $corner
set ::clock_tree_built 1
read_constraints constraints/fhc_func.sdc
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement with the flow's wire RC, not extracted"
}

# A SPEF of another database leaves the new clock nets without parasitics
set unannotated {}
if {$spef ne ""} {
  set listing $build_dir/forwarded_clocks_annotation_$corner.txt
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set unannotated [lmap name [lrange [split [read $stream] \n] 1 end] { string map {\\ ""} [string trim $name] }]
  close $stream
  file delete $listing
}

# Midway between the early and late arrival of the rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set report [open $build_dir/forwarded_clocks_$corner.rpt w]
puts $report "Database     $::env(DB)"
puts $report "Corner       $corner"
puts $report "Parasitics   $parasitics"
puts $report ""
puts $report [format "%-9s %-18s %9s %12s %12s %12s %7s %s" clock interface registers "pin (ps)" "mean (ps)" \
  "pin - mean" limit ""]

set failed 0
foreach {clock root interfaces} {
  fh_clk   half_clk    {fh_rx_* fh_tx_*}
  axi_aclk half_clk    {axi_*}
  ant_clk  quarter_clk {ant_dl_* ant_ul_*}
} {
  set ports   [get_ports $interfaces]
  set inputs  [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
  set outputs [lmap port $ports { if {[get_property $port direction] ne "output" || [get_name $port] eq $clock} continue; set port }]

  # Port registers on the interface's own clock
  set root_pins [lmap pin [all_registers -rise_clock $root -clock_pins -edge_triggered] { get_full_name $pin }]
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} { lappend clock_pins [get_full_name $candidate] }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend clock_pins [get_full_name $pin] }
  }
  set clock_pins [lmap pin [lsort -unique $clock_pins] { if {$pin ni $root_pins} continue; set pin }]
  if {![llength $clock_pins]} { error "$clock: no $root register on the ports $interfaces" }

  set total 0.0
  set fanout {}
  foreach pin $clock_pins {
    set total [expr {$total + [arrival [get_pins $pin]]}]
    dict incr fanout [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
  set largest [tcl::mathfunc::max {*}[dict values $fanout]]
  if {$largest > $unbuffered_fanout} { error "$clock: a leaf net drives $largest port registers, so no clock tree is built" }
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach net [list {*}[dict keys $fanout] [$port_net getName]] {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] eq "output" && [get_full_name $pin] in $unannotated} {
        error "$clock: net $net has no parasitics in $spef"
      }
    }
  }

  set mean       [expr {$total / [llength $clock_pins]}]
  set at_pin     [arrival [sta::get_port_pin [get_ports $clock]]]
  set difference [expr {$at_pin - $mean}]
  if {[dict exists $limit $clock]} {
    set bound  [format %.1f [dict get $limit $clock]]
    set result [expr {abs($difference) <= [dict get $limit $clock] ? "PASS" : "FAIL"}]
  } else {
    set bound  none
    set result "no limit in the specification"
  }
  if {$result ne "PASS"} { incr failed }
  puts $report [format "%-9s %-18s %9d %12.1f %12.1f %12.1f %7s %s" $clock [join $interfaces ,] [llength $clock_pins] \
    $at_pin $mean $difference $bound $result]
}
# Duty cycle at each forwarded clock pin: the falling edge's arrival less the
# rising edge's, against the divided clock's period. The dividers give 50% at
# their outputs; the pins add the difference between the trees' rise and fall
# delays. The specification sets no limit, so this table is a measurement.
proc fall_arrival {pin} {
  set early [get_property $pin arrival_min_fall]
  set late  [get_property $pin arrival_max_fall]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no falling clock edge arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
puts $report ""
puts $report [format "%-9s %-12s %12s %12s %12s %12s %9s" clock source "period (ps)" "rise (ps)" "fall (ps)" \
  "high (ps)" "duty (%)"]
foreach {clock root} {fh_clk half_clk axi_aclk half_clk ant_clk quarter_clk} {
  set pin    [sta::get_port_pin [get_ports $clock]]
  set period [get_property [get_clocks $root] period]
  set rise   [arrival $pin]
  set fall   [fall_arrival $pin]
  set high   [expr {$fall - $rise}]
  if {$high <= 0 || $high >= $period} { error "$clock: falling edge $fall ps not within the period after the rise $rise ps" }
  puts $report [format "%-9s %-12s %12.1f %12.1f %12.1f %12.1f %9.2f" $clock $root $period $rise $fall $high \
    [expr {100.0 * $high / $period}]]
}

close $report
if {$failed} { exit 1 }
