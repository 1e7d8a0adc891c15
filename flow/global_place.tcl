# =============================================================================
# global_place.tcl       Timing-driven global placement
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/4_scan.odb ss
read_constraints $place(sdc)
check_constrained

# =============================================================================
# Input port buffers at their pins
# =============================================================================
# The timing abstract gives an input's port net to the chip top as one pin
# capacitance, which is right only while the net is short. Left free, the
# placer put a port buffer at the middle of its loads, 102 um from the pin
# of fh_tx_ready. Each input's buffer is therefore held at its pin, just
# inside the core, while the placer draws its loads towards it, and is then
# let go for detailed placement to legalize where it stands.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set held  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_tree(clock_ports)} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue

  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend held $buffer
}
puts "input port buffers held at their pins: [llength $held]"

if {$place(timing_driven)} {
  global_placement -timing_driven -density $place(density)
} else {
  global_placement -density $place(density)
}

foreach buffer $held { $buffer setPlacementStatus PLACED }

# =============================================================================
# Keep-out
# =============================================================================
# The placer takes the keep-out's blockage as density only, so a cell can
# come to rest inside it: without the timing-driven passes, a half divider
# inverter and a scan-enable buffer did, beside the reset buffers held just
# north of it. Each such cell moves to the nearer of the keep-out's north and
# east edges.

set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $floorplan(keepout) { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set moved 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $keepout_x2 || [$box xMax] <= $keepout_x1 ||
      [$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1} continue
  lassign [$inst getLocation] x y
  if {$keepout_x2 - $x < $keepout_y2 - $y} {
    set x $keepout_x2
  } else {
    set y $keepout_y2
  }
  $inst setLocation $x $y
  incr moved
}
puts "cells moved out of the keep-out: $moved"

global_connect
check_supply_pins

write_db $build_dir/5_1_global_place.odb
