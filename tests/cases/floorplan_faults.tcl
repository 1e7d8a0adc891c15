# =============================================================================
# floorplan_faults.tcl   Placed design with planted floorplan faults
# =============================================================================
# scripts/check_floorplan.tcl must fail on the database this writes: a bank
# turned to R0, a receive pin on the south edge, a cell in the PLL keep-out,
# a pin on M8, a scan chain cut at its first flop, a core flop moved to the
# half tree inside its chain, and a third of the cells swapped to SLVT.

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

# =============================================================================
# Scan chains
# =============================================================================

proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} { return [$bterm getNet] }
  }
}

# The first flop of chain 3, behind the port's buffer, takes SI from its own
# D net, as before stitching
set first [[lindex [[port_net {scan_in[3]}] getITerms] 0] getInst]
if {[$first findITerm SI] eq "NULL"} {
  set first [[lindex [[[$first findITerm Y] getNet] getITerms] 0] getInst]
}
set si [$first findITerm SI]
$si disconnect
$si connect [[$first findITerm D] getNet]

# A flop clocked straight from the core root moves to the half root
set core_root [[[$block findInst u_clock_reset.u_core_clock_mux.u_mux] findITerm Y] getNet]
set half_root [[[$block findInst u_clock_reset.u_half_clock_mux.u_mux] findITerm Y] getNet]
foreach iterm [$core_root getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]
      && [$iterm getInst] ne $first} {
    $iterm disconnect
    $iterm connect $half_root
    break
  }
}

# =============================================================================
# Threshold voltage
# =============================================================================

set db [ord::get_db]
set insts [$block getInsts]
set swapped 0
foreach inst $insts {
  if {$swapped * 3 > [llength $insts]} break
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr swapped
  }
}

write_db $::env(BAD_DB)
