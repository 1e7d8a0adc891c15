# =============================================================================
# place_pins.tcl         Interface pins on their edges, in bus order
# =============================================================================

set die         [$block getDieArea]
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set track_pitch [dict get $floorplan(pin_tracks) pitch]
set track_start [dict get $floorplan(pin_tracks) offset]
set pin_depth   0.192

# place_pin reports each pin that it pulls inside the die edge
suppress_message PPL 70

set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set placed_ports {}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port $::ports {
      if {[string match $pattern $port] && $port ni $found} { lappend found $port }
    }
  }
  return $found
}

# Spread pins evenly over one stretch of an edge, each on a routing track.
proc spread_pins {names side from to} {
  set layer [dict get $::floorplan(pin_layers) $side]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  if {$step < $::track_pitch} {
    error "[llength $names] pins do not fit on $side between $from and $to um"
  }
  set last -1
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$from + ($i + 0.5) * $step}]
    set track [expr {round(($along - $::track_start) / $::track_pitch)}]
    if {$track <= $last} { set track [expr {$last + 1}] }
    set last $track
    set along [expr {$::track_start + $track * $::track_pitch}]
    switch $side {
      north { set location [list $along $::die_height]; set size [list 0.024 $::pin_depth] }
      south { set location [list $along 0];             set size [list 0.024 $::pin_depth] }
      west  { set location [list 0 $along];             set size [list $::pin_depth 0.024] }
      east  { set location [list $::die_width $along];  set size [list $::pin_depth 0.024] }
    }
    set name [lindex $names $i]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend ::placed_ports $name
  }
}

# =============================================================================
# North: MAC receive on the west half, transmit and its clock on the east half
# =============================================================================

set middle [expr {$die_width / 2}]
spread_pins [ports_matching {fh_rx_*}] north $core_x1 $middle
spread_pins [ports_matching {fh_clk fh_tx_*}] north $middle $core_x2

# =============================================================================
# South: beamformer downlink and its clock west, uplink east, clear of the keep-out
# =============================================================================

set south_start [expr {$keepout_x2 + 1.0}]
set south_middle [expr {($south_start + $core_x2) / 2}]
spread_pins [ports_matching {ant_dl_* ant_clk}] south $south_start $south_middle
spread_pins [ports_matching {ant_ul_*}] south $south_middle $core_x2

# =============================================================================
# West: clocks, resets and test control above the keep-out, then AXI4-Lite up
# to the section tables
# =============================================================================

set control_ports {core_clk scan_clk core_rst_n half_rst_n quarter_rst_n scan_mode scan_en}
set control_top [expr {$keepout_y2 + 1.0 + 0.96 * [llength $control_ports]}]
spread_pins $control_ports west [expr {$keepout_y2 + 1.0}] $control_top
spread_pins [ports_matching {axi_*}] west [expr {$control_top + 1.0}] [expr {$table_y - $floorplan(macro_halo)}]

# =============================================================================
# East: scan data
# =============================================================================

spread_pins [ports_matching {scan_in* scan_out*}] east $lower_y [expr {$upper_y + $bank_height}]

foreach port $ports {
  if {$port ni $placed_ports} { error "port $port has no edge" }
}
