# =============================================================================
# check_floorplan.tcl    Floorplan and scan targets of the placed design
# =============================================================================
# FLOORPLAN_DB gives the starting utilization, PLACED_DB the placed design with
# its scan chains stitched.

source flow/settings.tcl

# Targets of the specification
set target(utilization)   48.0
set target(aspect)        1.4
set target(keepout)       {0 0 35 35}
set target(keepout_below) M8
set target(signal_layers) {M1 M7}
set target(chains)        16
set target(core_chains)   14
set target(chain_spread)  10.0
set target(slvt_share)    25.0

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
    incr ::passed
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failed
  }
}

# =============================================================================
# Settings
# =============================================================================

check settings/utilization [expr {abs(100.0 * $floorplan(utilization) - $target(utilization)) < 1e-6}] \
  "floorplan(utilization) $floorplan(utilization)"
check settings/aspect [expr {abs($floorplan(aspect) - $target(aspect)) < 1e-6}] "floorplan(aspect) $floorplan(aspect)"
check settings/keepout [expr {$floorplan(keepout) eq $target(keepout)}] "floorplan(keepout) $floorplan(keepout)"
check settings/keepout_layers [expr {$floorplan(keepout_layers) eq {M1 M2 M3 M4 M5 M6 M7}}] \
  "floorplan(keepout_layers) $floorplan(keepout_layers)"
check settings/signal_layers [expr {$floorplan(signal_layers) eq $target(signal_layers)}] \
  "floorplan(signal_layers) $floorplan(signal_layers)"
check settings/chains [expr {$scan(chains) == $target(chains)}] "scan(chains) $scan(chains)"

# =============================================================================
# Starting utilization and outline
# =============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check floorplan/utilization [expr {abs($utilization - $target(utilization)) <= 0.5}] \
  [format "%.2f%% of the core (cells and macros, taps aside)" $utilization]

set die    [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check floorplan/aspect [expr {abs($aspect - $target(aspect)) <= 0.01}] [format "die %.3f x %.3f um, %.3f:1" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# =============================================================================
# Placed design
# =============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [$block getTech]
set lowest_strap_level [[$tech findLayer $target(keepout_below)] getRoutingLevel]
set top_signal_level   [[$tech findLayer [lindex $target(signal_layers) end]] getRoutingLevel]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set die_width [$die xMax]
lassign [lmap value $target(keepout) { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2

proc overlaps_keepout {box} {
  expr {[$box xMin] < $::keepout_x2 && [$box xMax] > $::keepout_x1 && [$box yMin] < $::keepout_y2 && [$box yMax] > $::keepout_y1}
}

# PLL keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
check keepout/cells [expr {![llength $intruders]}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 2]"

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
    set blocked 1
  }
}
check keepout/placement_blockage $blocked "placement blockage over the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $obstructed} continue; set layer }]
check keepout/routing_blockage [expr {![llength $missing]}] "routing blocked on M1 to M7, missing: $missing"

set low_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps_keepout $box]} continue
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < $lowest_strap_level} { incr low_straps }
    }
  }
}
check keepout/straps [expr {$low_straps == 0}] "$low_straps grid shapes below $target(keepout_below) in the keep-out"

# =============================================================================
# Pins
# =============================================================================

set pin_layers {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} { lappend pin_layers $layer }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } else {
        set side east
      }
      dict set sides [$bterm getName] [list $side $x $y [overlaps_keepout $box]]
    }
  }
}

proc pins_of {patterns} {
  set found {}
  dict for {name place} $::sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { lappend found $place; break } }
  }
  return $found
}
proc all_on {places side} {
  foreach place $places { if {[lindex $place 0] ne $side} { return 0 } }
  return [expr {[llength $places] > 0}]
}
proc extent {places index} {
  set values [lmap place $places { lindex $place $index }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set middle      [expr {$die_width / 2}]
set receive     [pins_of {fh_rx_*}]
set transmit    [pins_of {fh_tx_* fh_clk}]
set downlink    [pins_of {ant_dl_* ant_clk}]
set uplink      [pins_of {ant_ul_*}]
set register    [pins_of {axi_*}]
set control     [pins_of {core_clk scan_clk core_rst_n half_rst_n quarter_rst_n scan_mode scan_en}]
set scan_data   [pins_of {scan_in* scan_out*}]

check pins/fh_rx [expr {[all_on $receive north] && [lindex [extent $receive 1] 1] < $middle}] \
  "[llength $receive] pins, west half of the north edge"
check pins/fh_tx [expr {[all_on $transmit north] && [lindex [extent $transmit 1] 0] >= $middle}] \
  "[llength $transmit] pins with fh_clk, east half of the north edge"
check pins/ant_dl [expr {[all_on $downlink south] && [lindex [extent $downlink 1] 1] < [lindex [extent $uplink 1] 0]
  && [lindex [extent $downlink 1] 0] >= $keepout_x2}] "[llength $downlink] pins with ant_clk, south edge west of ant_ul_, clear of the keep-out"
check pins/ant_ul [expr {[all_on $uplink south]}] "[llength $uplink] pins, east part of the south edge"
check pins/axi [expr {[all_on $register west] && [lindex [extent $register 2] 0] > [lindex [extent $control 2] 1]}] \
  "[llength $register] pins, west edge above the clock and test pins"
check pins/control [expr {[all_on $control west] && [lindex [extent $control 2] 0] >= $keepout_y2
  && [lindex [extent $control 2] 1] < $keepout_y2 + 10 * $dbu}] "[llength $control] clock, reset and test pins on the west edge just north of the keep-out"
check pins/scan [expr {[all_on $scan_data east]}] "[llength $scan_data] scan data pins on the east edge"
check pins/all_placed [expr {[dict size $sides] == [llength [$block getBTerms]]}] "[dict size $sides] of [llength [$block getBTerms]] ports placed"
set bad_layers [lmap layer $pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal_level} continue
  set layer
}]
check layers/pins [expr {![llength $bad_layers]}] "pins on $pin_layers"

# =============================================================================
# Macros
# =============================================================================

array set memory {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  set entry [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {^u_packet_buffer\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} $name -> bank]} {
    set memory(bank,$bank) $entry
  } elseif {[regexp {^u_reorder\.u_descriptor_(low|high)\.u_macro$} $name -> half]} {
    set memory(descriptor,$half) $entry
  } elseif {[regexp {^u_section_table\.u_table([01])\.u_macro$} $name -> carrier]} {
    set memory(table,$carrier) $entry
  } elseif {[regexp {^u_ul_staging\.u_(low|high)\.u_macro$} $name -> half]} {
    set memory(staging,$half) $entry
  }
}
check macros/count [expr {[array size memory] == 22}] "[array size memory] of 22 macros found by path"

set channel [expr {round($floorplan(channel) * $dbu)}]
set groups_ok 1
for {set group 0} {$group < 4 && [array size memory] == 22} {incr group} {
  lassign $memory(bank,[expr {4 * $group}])     upper_west_orient upper_west_x1 upper_y1 upper_west_x2
  lassign $memory(bank,[expr {4 * $group + 1}]) upper_east_orient upper_east_x1
  lassign $memory(bank,[expr {4 * $group + 2}]) lower_west_orient lower_west_x1 lower_y1
  lassign $memory(bank,[expr {4 * $group + 3}]) lower_east_orient lower_east_x1
  if {$upper_west_orient ne "MY" || $lower_west_orient ne "MY" || $upper_east_orient ne "R0" || $lower_east_orient ne "R0"
      || $upper_west_x1 != $lower_west_x1 || $upper_east_x1 != $lower_east_x1
      || abs($upper_east_x1 - $upper_west_x2 - $channel) > [[[lindex [$block getRows] 0] getSite] getWidth] || $upper_y1 <= $lower_y1} {
    set groups_ok 0
  }
}
check macros/bank_groups $groups_ok "four 4-bank groups, MY west and R0 east of a 10 um channel in both rows"

set edge_ok [expr {[array size memory] == 22}]
if {$edge_ok} {
  foreach half {low high} {
    lassign $memory(descriptor,$half) orient x1
    lassign $memory(staging,$half) staging_orient staging_x1
    if {$orient ne "R0" || $staging_orient ne "MY" || $x1 >= [lindex $memory(bank,0) 1] || $staging_x1 <= [lindex $memory(bank,15) 1]} {
      set edge_ok 0
    }
  }
}
check macros/row_ends $edge_ok "descriptor macros R0 at the west end, staging macros MY at the east end"

set table_ok [expr {[array size memory] == 22}]
if {$table_ok} {
  lassign $memory(table,0) orient0 x0 y0 x0_max y0_max
  lassign $memory(table,1) orient1 x1 y1 x1_max y1_max
  set table_ok [expr {$orient0 eq "MY" && $orient1 eq "R0" && $x0 == [$core xMin] && $y0_max > [$core yMax] - 4 * $dbu
    && $y0 == $y1 && $x1 > $x0_max}]
}
check macros/section_tables $table_ok "section table pair facing each other in the northwest corner"

# =============================================================================
# Routing layers and scan
# =============================================================================

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
      incr high_wires
    }
  }
}
check layers/signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"

# SE pins reach scan_en through buffers only
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $::scan_enable} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set plain 0
set scan_flops 0
set floating 0
set scan_enable [[$block findBTerm $scan(enable_port)] getNet]
array set enabled {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQ* $master] || [string match DFFLQ* $master]} { incr plain }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {![info exists enabled($enable)]} { set enabled($enable) [from_scan_enable $enable] }
    if {!$enabled($enable) || [[$inst findITerm SI] getNet] eq "NULL"} { incr floating }
  }
}
check scan/swap [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops left"
check scan/pins [expr {$floating == 0}] "$floating scan flops whose SE is not fed from scan_en or whose SI floats"

# =============================================================================
# Scan chains
# =============================================================================
# Chains are traced in the database from each scan_in port through SI and QN,
# with any buffers that repair puts on the way.

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set root_tree [dict create]
dict for {tree name} $scan(roots) { dict set root_tree $name $tree }
proc tree_of {net} {
  if {$net eq "NULL"} { return "" }
  if {[info exists ::net_tree($net)]} { return $::net_tree($net) }
  set tree ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::root_tree [$inst getName]]} {
      set tree [dict get $::root_tree [$inst getName]]
    } elseif {[string match ICG* $master]} {
      set tree [tree_of [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set tree [tree_of [[$inst findITerm A] getNet]]
    }
  }
  set ::net_tree($net) $tree
  return $tree
}

proc port_index {bterm bus} {
  set pattern [string cat ^ $bus {\\?\[(\d+)\\?\]$}]
  if {[regexp $pattern [$bterm getName] -> index]} { return $index }
  return -1
}

# Each scan flop's SI source: a scan_in port or the QN of another scan flop
array set followers {}
array set flop_tree {}
set foreign_sources 0
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flop_count
  set flop_tree($inst) [tree_of [[$inst findITerm CLK] getNet]]
  set source [through_buffers [[$inst findITerm SI] getNet]]
  if {$source eq "NULL"} {
    incr foreign_sources
  } elseif {[string match *dbBTerm $source] && [port_index $source $scan(in_port)] >= 0} {
    lappend followers(in,[port_index $source $scan(in_port)]) $inst
  } elseif {[string match *dbITerm $source] && [[$source getMTerm] getName] eq "QN"
            && [string match SDF* [[[$source getInst] getMaster] getName]]} {
    lappend followers([$source getInst]) $inst
  } else {
    incr foreign_sources
  }
}

array set on_chain {}
set complete 0
set broken {}
set lengths [dict create]
set mixed 0
for {set index 0} {$index < $target(chains)} {incr index} {
  set node in,$index
  set length 0
  set trees {}
  set fault ""
  while {[info exists followers($node)]} {
    if {[llength $followers($node)] > 1} { set fault "fans out after $length flops"; break }
    set node [lindex $followers($node) 0]
    if {[info exists on_chain($node)]} { set fault "meets another chain after $length flops"; break }
    set on_chain($node) $index
    incr length
    if {$flop_tree($node) ni $trees} { lappend trees $flop_tree($node) }
  }
  set end ""
  foreach bterm [$block getBTerms] {
    if {[port_index $bterm $scan(out_port)] == $index} { set end [through_buffers [$bterm getNet]] }
  }
  if {$fault eq "" && ($length == 0 || $end eq "" || $end eq "NULL" || ![string match *dbITerm $end]
                       || [$end getInst] ne $node || [[$end getMTerm] getName] ne "QN")} {
    set fault "ends after $length flops away from $scan(out_port)\[$index\]"
  }
  if {$fault eq ""} {
    incr complete
    if {[llength $trees] > 1} { incr mixed }
    dict lappend lengths [join $trees +] $length
  } else {
    lappend broken "chain $index $fault"
  }
}
check scan/chains [expr {$complete == $target(chains)}] \
  "$complete of $target(chains) chains from $scan(in_port)\[i\] to $scan(out_port)\[i\] through SI and QN [join [lrange $broken 0 1] {, }]"
check scan/chain_cover [expr {[array size on_chain] == $flop_count && $foreign_sources == 0}] \
  "[array size on_chain] of $flop_count scan flops on a chain, $foreign_sources with SI from elsewhere"

# Links between trees are counted whether or not their chain is complete
set crossing_links 0
set untraced 0
foreach {source members} [array get followers] {
  foreach inst $members {
    if {$flop_tree($inst) eq ""} { incr untraced }
    if {![string match in,* $source] && $flop_tree($source) ne $flop_tree($inst)} { incr crossing_links }
  }
}
check scan/chain_trees [expr {$crossing_links == 0 && $mixed == 0 && $untraced == 0}] \
  "$crossing_links links between clock trees, $mixed chains mixing trees, $untraced flops off the three roots"

set core_lengths {}
if {[dict exists $lengths core]} { set core_lengths [dict get $lengths core] }
set spread 100.0
set range none
if {[llength $core_lengths]} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  set range "$shortest to $longest"
}
check scan/chain_lengths [expr {[llength $core_lengths] == $target(core_chains) && $spread <= $target(chain_spread)}] \
  [format "%d core chains of %s flops, %.2f%% apart" [llength $core_lengths] $range $spread]

# The divided trees' chains are short of the core chains by design
foreach divided {half quarter} {
  set divided_lengths {}
  if {[dict exists $lengths $divided]} { set divided_lengths [dict get $lengths $divided] }
  puts [format "NOTE  %-28s %s" scan/${divided}_chain \
    "[llength $divided_lengths] chain of [join $divided_lengths {, }] flops on the $divided tree, outside the length match"]
}

# =============================================================================
# Threshold voltage
# =============================================================================

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 100.0}]
check cells/slvt [expr {$slvt_share <= $target(slvt_share)}] \
  [format "%d SLVT of %d standard cells (%.2f%%)" $slvt_count $cell_count $slvt_share]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
