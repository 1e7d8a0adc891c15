# =============================================================================
# pdn.tcl                Power grid from M1 rails to the M9 mesh
# =============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

foreach library $kit(libs,ss) { read_liberty $library }
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {layer resistance} $pdn(upper_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap $pdn([string tolower $layer])
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays from M6 to M7 and from M8 to M9 break the cut rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $pdn(cut_pitch) M6]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $pdn(cut_pitch) M8]

# =============================================================================
# Macro grid
# =============================================================================
# The SRAMs' M4 rails join the core straps that cross them on M5.

define_pdn_grid -name memories -macro -cells $kit(macros) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# =============================================================================
# Checks
# =============================================================================
# pdngen keeps clear of the keep-out's routing obstructions; only M8 and M9
# may cross it.

lassign [lmap value $floorplan(keepout) { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= $keepout_x2 || [$box yMin] >= $keepout_y2} continue
      if {[$box xMax] <= $keepout_x1 || [$box yMax] <= $keepout_y1} continue
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer ni {M8 M9}} { error "$net_name has a $layer shape in the PLL keep-out" }
      }
    }
  }
}

check_supply_pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

source flow/bumps.tcl

write_db $build_dir/3_pdn.odb
