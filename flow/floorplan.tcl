# =============================================================================
# floorplan.tcl          Outline, keep-out, macros, rows, taps and pins
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach macro $kit(macros) { read_lef $platform_dir/lef/$macro.lef }
foreach library $kit(libs,ss) { read_liberty $library }
read_verilog $build_dir/1_synth.v
link_design $synth(top)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================
# The outline was fixed at RTL freeze from the frozen netlist at a starting
# utilization of 48% and 1.4:1; later netlists keep it. The core keeps an
# equal margin on every side.

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $kit(site)]] ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

lassign $floorplan(die) die_width die_height
set margin      $floorplan(margin)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site $kit(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# PLL keep-out
# =============================================================================
# No cell, signal or clock wire in the southwest corner; the rows there are cut
# back so that no tap or rail lands in it.

lassign $floorplan(keepout) keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name $floorplan(keepout_layers) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}

set keepout_edge [expr {round($keepout_x2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_y2 * $dbu) || [$box xMin] >= $keepout_edge} continue
  set site_dbu  [[$row getSite] getWidth]
  set start     [expr {[$box xMin] + (($keepout_edge - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set sites     [expr {([$box xMax] - $start) / $site_dbu}]
  set name      [$row getName]
  set origin_y  [$box yMin]
  set orient    [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_dbu
}

# =============================================================================
# Macros, taps and pins
# =============================================================================

source flow/place_macros.tcl

cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

source flow/place_pins.tcl

# One tie cell for each constant input, so that no tie net spans the die
repair_tie_fanout -separation 0 [join $synth(tie_low) /]
repair_tie_fanout -separation 0 [join $synth(tie_high) /]

# =============================================================================
# Port buffers
# =============================================================================
# Each switching port meets a buffer of its own, unless synthesis gave it one.
# The scan ports are wired in the scan stages, and the forwarded clocks get
# their buffers in the clock tree stage.

set port_master [[ord::get_db] findMaster $floorplan(port_buffer)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set excluded 0
  foreach pattern $floorplan(unbuffered_ports) { if {[string match $pattern $port]} { set excluded 1 } }
  if {$excluded} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]]
  if {[llength [$net getITerms]] == 1 && [string match BUF* $cells]} continue

  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
  set inner  [odb::dbNet_create $block port_buffer_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}

# =============================================================================
# Report
# =============================================================================

set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %10.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-24s %10.1f um2" "synthesized cells" $cell_area]
puts $report [format "%-24s %10.1f um2" macros $macro_area]
puts $report [format "%-24s %10.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.3f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-24s %10d" "port buffers" $port_buffers]
close $report

write_db $build_dir/2_floorplan.odb
