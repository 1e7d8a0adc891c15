# =============================================================================
# scan_chains.tcl        Scan chain stitching by location
# =============================================================================
# Chains keep to one clock tree and run west and back east, so that both ends
# lie near the scan pins on the east edge. QN feeds the next SI, so every stage
# inverts; the chain list records the parity.

source flow/settings.tcl
source flow/procedures.tcl

set start [clock milliseconds]
read_db $build_dir/5_1_global_place.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc find_port {bus index} {
  set pattern [string cat ^ $bus {\\?\[} $index {\\?\]$}]
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { return $bterm }
  }
  error "no port $bus\[$index\]"
}

# =============================================================================
# Scan flops by clock tree
# =============================================================================

set root_tree [dict create]
dict for {tree name} $scan(roots) {
  if {[$block findInst $name] eq "NULL"} { error "clock root $name not found" }
  dict set root_tree $name $tree
}

# Trace a clock net back through clock gates and buffers to its root
proc tree_of {net} {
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

set flops [dict create]
dict for {tree count} $scan(tree_chains) { dict set flops $tree {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set tree [tree_of [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} { error "[$inst getName]: clock comes from no scan clock root" }
  set box [$inst getBBox]
  dict lappend flops $tree [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set chain_total 0
dict for {tree count} $scan(tree_chains) { incr chain_total $count }
if {$chain_total != $scan(chains)} { error "scan(tree_chains) gives $chain_total chains, not $scan(chains)" }

# =============================================================================
# Chain order
# =============================================================================

# One half of a region in columns of equal count, each run up or down in turn.
# The column count balances the runs' length against the zigzag inside them.
proc column_walk {members westward} {
  set count [llength $members]
  if {$count == 0} { return {} }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1000)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1000)}]
  set per_column [expr {max(4, round(sqrt(3.0 * $count * $height / $width)))}]
  set columns [expr {($count + $per_column - 1) / $per_column}]
  set sorted [lsort -integer -index 0 [expr {$westward ? "-decreasing" : "-increasing"}] $members]

  # The westward half ends, and the eastward half starts, running north
  set walk {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $per_column}]
    set cells [lrange $sorted $first [expr {$first + $per_column - 1}]]
    set northward [expr {$westward ? ($columns - 1 - $column) % 2 == 0 : $column % 2 == 0}]
    lappend walk {*}[lsort -integer -index 1 [expr {$northward ? "-increasing" : "-decreasing"}] $cells]
  }
  return $walk
}

set chains {}
dict for {tree count} $scan(tree_chains) {
  set members [lsort -integer -index 1 [dict get $flops $tree]]
  set size [llength $members]
  for {set region 0} {$region < $count} {incr region} {
    set part [lrange $members [expr {$region * $size / $count}] [expr {($region + 1) * $size / $count - 1}]]
    set middle [expr {([llength $part] + 1) / 2}]
    set walk [concat [column_walk [lrange $part 0 $middle-1] 1] [column_walk [lrange $part $middle end] 0]]
    set ends_y [expr {([lindex $walk 0 1] + [lindex $walk end 1]) / 2}]
    lappend chains [list $ends_y $tree $walk]
  }
}

# The scan pins run north in index order, so chains take indices by height
set chains [lsort -integer -index 0 $chains]

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst index} {
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_chain_${index}_[string map {. _} [$inst getName]]]
    $qn connect $net
  }
  return $net
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set removed_ties 0
set wire_total 0
set scan_in_buffers 0
set port_master [[ord::get_db] findMaster $floorplan(port_buffer)]
set core_area   [$block getCoreArea]
set core_x_min  [$core_area xMin]
set core_x_max  [$core_area xMax]
set core_y_min  [$core_area yMin]
set core_y_max  [$core_area yMax]
set chain_wire {}
for {set index 0} {$index < $scan(chains)} {incr index} {
  lassign [lindex $chains $index] ends_y tree walk

  set scan_in [find_port $scan(in_port) $index]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $source
  }
  if {[llength [$source getITerms]]} { error "[$scan_in getName] already has loads" }
  lassign [pin_center $scan_in] last_x last_y
  set wire 0

  # The port meets a buffer of its own beside its pin, as every other
  # switching input does; the detailed placement legalizes it
  set buffer [odb::dbInst_create $block $port_master port_buffer_scan_in_$index]
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $source
  $buffer setLocation [expr {min(max($last_x, $core_x_min), $core_x_max - [[$buffer getMaster] getWidth])}] \
    [expr {min(max($last_y, $core_y_min), $core_y_max - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  incr scan_in_buffers

  foreach member $walk {
    lassign $member x y inst
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $inst $index]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # scan_out is tied low in the RTL through a port buffer. The buffer stays as
  # the port driver, moved beside the last flop, and a tie cell left without
  # loads goes.
  set scan_out [find_port $scan(out_port) $index]
  set port_net [$scan_out getNet]
  set driver   [driver_of $port_net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "[$scan_out getName] is not driven by a port buffer"
  }
  set buffer  [$driver getInst]
  set input   [$buffer findITerm A]
  set tie_net [$input getNet]
  set tie     [driver_of $tie_net]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "[$scan_out getName] is driven by [$buffer getName] from a net that is not tied"
  }
  $input disconnect
  $input connect $source
  $buffer setLocation $last_x $last_y
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
    incr removed_ties
  }
  lassign [pin_center $scan_out] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

  lset chains $index [list $tree $walk $scan_in $scan_out]
  lappend chain_wire $wire
  incr wire_total $wire
}

# =============================================================================
# Scan enable tree
# =============================================================================
# The tree from the scan stage groups loads by name, so a leaf can span the
# die. Now that the loads have places it is built again by location, level by
# level, until the port drives a handful of buffers.

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set enable_loads {}
set old_buffers {}
foreach inst [$block getInsts] {
  if {![string match scan_enable_* [$inst getName]]} continue
  lappend old_buffers $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_enable_* [[$iterm getInst] getName]]} {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && ![string match scan_enable_* [[$iterm getInst] getName]]} {
    lappend enable_loads $iterm
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set enable_master [[ord::get_db] findMaster $scan(enable_buffer)]
set inputs $enable_loads
set level 0
set enable_buffers 0
while {[llength $inputs] > $scan(enable_root_fanout)} {
  set next {}
  set index 0
  foreach cluster [split_by_location $inputs $scan(enable_fanout)] {
    set buffer [odb::dbInst_create $block $enable_master scan_enable_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[centre $cluster]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  incr enable_buffers $index
  set inputs $next
  incr level
}
foreach iterm $inputs {
  $iterm disconnect
  $iterm connect $enable_net
}

# =============================================================================
# Consistency
# =============================================================================

set problems {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ([driver_of $net] eq "NULL" && ![llength [$net getBTerms]])} {
    lappend problems "[$inst getName] SI undriven"
  }
}
for {set index 0} {$index < $scan(chains)} {incr index} {
  lassign [lindex $chains $index] tree walk scan_in scan_out
  set source [$scan_in getNet]
  if {$source eq "NULL" || [llength [$source getITerms]] != 1} {
    lappend problems "[$scan_in getName] floats"
  } else {
    set buffer [[lindex [$source getITerms] 0] getInst]
    if {[$buffer getName] ne "port_buffer_scan_in_$index"} { lappend problems "[$scan_in getName] meets no port buffer" }
    set source [[$buffer findITerm Y] getNet]
  }
  foreach member $walk {
    set inst [lindex $member 2]
    if {[[$inst findITerm SI] getNet] ne $source} { lappend problems "[$inst getName] off chain $index" }
    set source [[$inst findITerm QN] getNet]
  }
  set out_net [$scan_out getNet]
  set driver  [driver_of $out_net]
  if {$driver eq "NULL" || [[[$driver getInst] findITerm A] getNet] ne $source} {
    lappend problems "[$scan_out getName] not driven from chain $index"
  }
}
if {[llength $problems]} { error "[llength $problems] stitching faults: [lrange $problems 0 4]" }

# =============================================================================
# Chain list and report
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
set list_file [open $build_dir/5_2_scan_chains.txt w]
puts $list_file "# 5_2_scan_chains.txt written by flow/scan_chains.tcl"
puts $list_file "# chain INDEX tree TREE length FLOPS scan_in PORT scan_out PORT parity SCAN_OUT_INVERSIONS"
puts $list_file "# flop POSITION INVERSIONS_FROM_SCAN_IN INSTANCE"
set report [open $build_dir/5_2_scan_chains.rpt w]
puts $report [format "%-6s %-8s %8s %6s %12s %-14s %-14s" chain tree length parity "wire (um)" scan_in scan_out]
set lengths [dict create]
for {set index 0} {$index < $scan(chains)} {incr index} {
  lassign [lindex $chains $index] tree walk scan_in scan_out
  set length [llength $walk]
  set in_name  [string map {\\ {}} [$scan_in getName]]
  set out_name [string map {\\ {}} [$scan_out getName]]
  puts $list_file "chain $index tree $tree length $length scan_in $in_name scan_out $out_name parity [expr {$length % 2}]"
  set position 0
  foreach member $walk {
    puts $list_file "flop $position [expr {$position % 2}] [string map {\\ {}} [[lindex $member 2] getName]]"
    incr position
  }
  puts $report [format "%-6d %-8s %8d %6d %12.1f %-14s %-14s" $index $tree $length [expr {$length % 2}] \
    [expr {double([lindex $chain_wire $index]) / $dbu}] $in_name $out_name]
  dict lappend lengths $tree $length
}
close $list_file

puts $report ""
dict for {tree tree_lengths} $lengths {
  set shortest [tcl::mathfunc::min {*}$tree_lengths]
  set longest  [tcl::mathfunc::max {*}$tree_lengths]
  puts $report [format "%-24s %6d flops, %2d of %4d to %4d flops, %.2f%% apart" "$tree tree chains" \
    [tcl::mathop::+ {*}$tree_lengths] [llength $tree_lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
}
puts $report [format "%-24s %12.1f um, flop to flop and pin to flop, Manhattan" "scan wire" [expr {double($wire_total) / $dbu}]]
puts $report [format "%-24s %6d" "tie cells removed" $removed_ties]
puts $report [format "%-24s %6d" "scan_in port buffers" $scan_in_buffers]
puts $report [format "%-24s %6d in %d levels, %d loads" "scan enable buffers" $enable_buffers $level [llength $enable_loads]]
puts $report [format "%-24s %6.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report

write_db $build_dir/5_2_scan_chains.odb
puts "scan_chains: $scan(chains) chains stitched in [expr {([clock milliseconds] - $start) / 1000.0}] s"
