# =============================================================================
# floorplan_faults.tcl   Placed design with planted floorplan faults
# =============================================================================
# scripts/check_floorplan.tcl must fail on the database this writes: a bank
# turned to R0, a receive pin on the south edge, a cell in the PLL keep-out
# and a pin on M8.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^u_packet_buffer\.g_bank\\?\[0\\?\]\.u_bank\.u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

proc first_pin {pattern} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { return [lindex [$bterm getBPins] 0] }
  }
}

set bpin [first_pin {^fh_rx_data\\?\[0\\?\]$}]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 100000 0 100024 192

set bpin [first_pin {^fh_rx_data\\?\[1\\?\]$}]
set box  [lindex [$bpin getBoxes] 0]
set x1 [$box xMin]
set y1 [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$block getTech] findLayer M8] $x1 $y1 [expr {$x1 + 80}] [expr {$y1 + 192}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation 10000 10000
    break
  }
}

write_db $::env(BAD_DB)
