# =============================================================================
# place_macros.tcl       Macro rows and section tables by data flow
# =============================================================================

set core      [$block getCoreArea]
set core_x1   [expr {double([$core xMin]) / $dbu}]
set core_y1   [expr {double([$core yMin]) / $dbu}]
set core_x2   [expr {double([$core xMax]) / $dbu}]
set core_y2   [expr {double([$core yMax]) / $dbu}]

# Macro origins sit on the site grid in x, and in y on rows that also put the
# macro's M4 pins on M4 tracks (every eighth row).
set x_grid [expr {$site_width}]
set y_grid [expr {8 * $row_height}]

proc snap {value origin grid} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Macros by master and instance path
array set memory {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_packet_buffer\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} $name -> bank]} {
    set memory(bank,$bank) $inst
  } elseif {$master eq "fakeram7_256x34" && [regexp {^u_reorder\.u_descriptor_(low|high)\.u_macro$} $name -> half]} {
    set memory(descriptor,$half) $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_section_table\.u_table([01])\.u_macro$} $name -> carrier]} {
    set memory(table,$carrier) $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_ul_staging\.u_(low|high)\.u_macro$} $name -> half]} {
    set memory(staging,$half) $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[array size memory] != 22} {
  error "expected 22 macros, found [array size memory]"
}

set bank_width   [expr {double([[$memory(bank,0) getMaster] getWidth]) / $dbu}]
set bank_height  [expr {double([[$memory(bank,0) getMaster] getHeight]) / $dbu}]
set descriptor_width [expr {double([[$memory(descriptor,low) getMaster] getWidth]) / $dbu}]

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Macro rows
# =============================================================================
# Two rows between the south and north bands. West to east each row holds one
# descriptor macro facing the west strip, four facing pairs of packet-buffer
# banks and one staging macro facing the east strip. Group g (banks 4g to 4g+3)
# takes the channel of pair column g in both rows.

# The rows are centred, then lowered where the section tables need the room
set table_y [expr {$core_y1 + floor(($core_y2 - $bank_height - $core_y1) / $y_grid) * $y_grid}]
set row_pitch [expr {ceil(($bank_height + $floorplan(row_gap)) / $y_grid) * $y_grid}]
set lower_y [snap [expr {$core_y1 + ($core_y2 - $core_y1 - $row_pitch - $bank_height) / 2}] $core_y1 $y_grid]
while {$lower_y + $row_pitch + $bank_height + $floorplan(macro_halo) > $table_y} {
  set lower_y [expr {$lower_y - $y_grid}]
}
set upper_y [expr {$lower_y + $row_pitch}]

set descriptor_x [snap [expr {$core_x1 + $floorplan(west_strip)}] $core_x1 $x_grid]
set staging_x    [snap [expr {$core_x2 - $floorplan(east_strip) - $bank_width}] $core_x1 $x_grid]
set pair_width   [expr {2 * $bank_width + $floorplan(channel)}]
set pair_span    [expr {$staging_x - $descriptor_x - $descriptor_width}]
set pair_gap     [expr {($pair_span - 4 * $pair_width) / 5}]
if {$pair_gap < $floorplan(macro_halo)} {
  error "macro rows do not fit: [format %.2f $pair_gap] um between pairs"
}

place $memory(descriptor,high) $descriptor_x $upper_y R0
place $memory(descriptor,low)  $descriptor_x $lower_y R0

for {set group 0} {$group < 4} {incr group} {
  set west_x [snap [expr {$descriptor_x + $descriptor_width + $pair_gap + $group * ($pair_width + $pair_gap)}] $core_x1 $x_grid]
  set east_x [snap [expr {$west_x + $bank_width + $floorplan(channel)}] $core_x1 $x_grid]
  place $memory(bank,[expr {4 * $group + 0}]) $west_x $upper_y MY
  place $memory(bank,[expr {4 * $group + 1}]) $east_x $upper_y R0
  place $memory(bank,[expr {4 * $group + 2}]) $west_x $lower_y MY
  place $memory(bank,[expr {4 * $group + 3}]) $east_x $lower_y R0
}

place $memory(staging,high) $staging_x $upper_y MY
place $memory(staging,low)  $staging_x $lower_y MY

# =============================================================================
# Section tables
# =============================================================================
# A facing pair in the northwest corner, pins toward its own channel, next to
# the parser on the west half of the north band.

set table0_x $core_x1
set table1_x [snap [expr {$core_x1 + $bank_width + $floorplan(table_channel)}] $core_x1 $x_grid]
place $memory(table,0) $table0_x $table_y MY
place $memory(table,1) $table1_x $table_y R0

# =============================================================================
# Legality
# =============================================================================
# Every macro inside the core, on the manufacturing grid, on a row, clear of
# the keep-out and of every other macro with its halo.

set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set placed [lmap key [lsort [array names memory]] { set memory($key) }]
foreach inst $placed {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % [$site getHeight] || ([$box xMin] - [$core xMin]) % [$site getWidth]} {
    error "macro $name is off the row grid"
  }
  if {[$box xMin] < round($keepout_x2 * $dbu) && [$box yMin] < round($keepout_y2 * $dbu)} {
    error "macro $name overlaps the keep-out"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      error "macro $name is closer than its halo to [$other getName]"
    }
  }
}
