# =============================================================================
# clock_tree.tcl         Clock trees, crossing balance and setup repair
# =============================================================================
# One corner only: with several loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast one too.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

load_checkpoint $build_dir/5_3_place.odb ss
read_constraints $place(sdc)
foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
set block [ord::get_db_block]
set db    [ord::get_db]

proc root_pin {mux} {
  return [[[ord::get_db_block] findInst u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm Y]
}

proc divider_flop {mux} {
  set net [[[[ord::get_db_block] findInst u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm A1] getNet]
  return [[$net getFirstOutput] getInst]
}

# =============================================================================
# Clock roots
# =============================================================================
# The root muxes, the divider flops and one root buffer for each tree form one
# group at the clock entry, just north of the PLL keep-out, so that each mux
# and each divider drives a short local net. Buffers that placement put on the
# clock inputs are taken out first, since their inputs now lie at the pins;
# each clock port keeps the buffer of its own that the floorplan gave it.

proc collapse_input_buffers {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
    set buffer [$driver getInst]
    if {[string match port_buffer_* [$buffer getName]]} return
    set source [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Buffers that repair put on a mux output hand their loads back to the mux
proc collapse_output_buffers {iterm} {
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set buffer [$load getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    foreach moved [$output getITerms] {
      if {[$moved isInputSignal]} {
        $moved disconnect
        $moved connect $net
      }
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    collapse_output_buffers $iterm
    return
  }
}

foreach mux {core half quarter} {
  set inst [$block findInst u_clock_reset.u_${mux}_clock_mux.u_mux]
  foreach pin {A1 B1} { collapse_input_buffers [$inst findITerm $pin] }
  collapse_output_buffers [$inst findITerm Y]
}

# The clock ports' own buffers are the first stage of every tree, so they are
# made SLVT and stronger than the other ports' buffers
foreach port $clock_tree(clock_ports) {
  set driver [[[$block findBTerm $port] getNet] getITerms]
  foreach iterm $driver {
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]]} { $inst swapMaster [$db findMaster $clock_tree(port_buffer)] }
  }
}

# Each tree hangs on a root buffer beside its mux; the divider flops stay on
# the core mux ahead of it
proc add_root_buffer {mux} {
  set block [ord::get_db_block]
  set source [[root_pin $mux] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tree(root_buffer)] u_${mux}_clock_root_buffer]
  set tree [odb::dbNet_create $block ${mux}_clock_tree]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] in [lmap name {half quarter} { [divider_flop $name] getName }]} continue
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $tree
  return $buffer
}

set entry_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set keepout_top [expr {[[$block getDieArea] yMin] + round([lindex $floorplan(keepout) 3] * [$block getDbUnitsPerMicron])}]
set row_height [[[$block findInst u_clock_reset.u_core_clock_mux.u_mux] getMaster] getHeight]
set entry_x [expr {[$core xMin] + 2 * [$block getDbUnitsPerMicron]}]
set entry_y [expr {max($keepout_top, [$entry_pin yMin] - 2 * $row_height)}]

set root_cells {}
foreach mux {core half quarter} {
  if {$mux ne "core"} { lappend root_cells [divider_flop $mux] }
  lappend root_cells [$block findInst u_clock_reset.u_${mux}_clock_mux.u_mux]
}
foreach mux {core half quarter} { lappend root_cells [add_root_buffer $mux] }
set index 0
foreach inst $root_cells {
  $inst setLocation $entry_x [expr {$entry_y + $index * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}

# Each divider is a scan flop, and its output, the divided clock's source,
# also drives the scan input of the next flop in its chain, up to 105 um away.
# That wire slowed the divided clocks by 33 ps at SS from this stage until a
# hold delay cell cut it off, after the crossings had been balanced (run r08).
# The scan load gets a buffer of its own beside the divider.
foreach mux {half quarter} {
  set divider [divider_flop $mux]
  set mux_input [[$block findInst u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm A1]
  set source [$mux_input getNet]
  set loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $mux_input} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block [$db findMaster $clock_tree(divider_buffer)] u_${mux}_divider_load_buffer]
  set net [odb::dbNet_create $block u_${mux}_divider_load]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[$divider getLocation]
  $buffer setPlacementStatus PLACED
}

# =============================================================================
# Clock gate clones
# =============================================================================
# Synthesis gives one clock gate to each enable, and some gate over 2,000
# registers across the die. Each gate is cloned by location until every clone
# drives one small local cluster directly, so the gates sit at the leaves of
# the trees. A cluster is split on its count and on its extent, since a clone
# over a spread cluster misses the clock pin slew limit however few its sinks.

proc split_by_extent {iterms limit extent} {
  set points [lmap iterm $iterms { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= $limit && max($spread_x, $spread_y) <= $extent)} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [split_by_extent $first $limit $extent] [split_by_extent $second $limit $extent]]
}

set gate_master [$db findMaster $clock_tree(gate_master)]
set gate_extent [expr {round($clock_tree(gate_extent) * [$block getDbUnitsPerMicron])}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set clusters [split_by_extent $sinks $clock_tree(gate_fanout) $gate_extent]
  foreach cluster [lrange $clusters 1 end] {
    incr clones
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$clones]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block [$output getName]_clone_$clones]
    [$clone findITerm GCLK] connect $net
    $clone setLocation {*}[centre $cluster]
    $clone setPlacementStatus PLACED
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $gate setLocation {*}[centre [lindex $clusters 0]]
}
puts "clock gates: $clones clones"

# =============================================================================
# Ungated leaf clusters
# =============================================================================
# The ungated registers of each tree are split into clusters like the gate
# clones', each on a leaf buffer of its own, so that a tree sees one kind of
# sink: a gate clone or a leaf buffer, each driving one local cluster.

proc clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

foreach mux {core half quarter} {
  set root [$block findNet ${mux}_clock_tree]
  set ungated {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend ungated $iterm
  }
  set leaves 0
  foreach cluster [split_by_extent $ungated $clock_tree(gate_fanout) $gate_extent] {
    set buffer [clock_buffer $clock_tree(leaf_buffer) ${mux}_clock_leaf_$leaves {*}[centre $cluster]]
    [$buffer findITerm A] connect $root
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    incr leaves
  }
  puts "$mux tree: $leaves leaf buffers for [llength $ungated] ungated registers"
}

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement

# The legalized root group is held through the later legalizations
foreach inst $root_cells { $inst setPlacementStatus FIRM }

# =============================================================================
# SRAM and forwarded clock pins
# =============================================================================
# The SRAM clock pins join the core tree once it is built (SRAM clocks below).

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  $iterm disconnect
}

# Each forwarded clock output gets a buffer of its own at its pin, joined after
# the tree to the leaf net of its divided tree nearest the pin, so that the
# clock leaves the block with its port registers' latency
set forwarded {}
foreach {port mux} {fh_clk half axi_aclk half ant_clk quarter} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  $bterm disconnect
  if {[$net getName] eq $port} { $net rename ${mux}_clock_root }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }

  set port_net [odb::dbNet_create $block $port]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $clock_tree(forward_buffer)] u_${port}_buffer]
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend forwarded [$buffer findITerm A] $mux $x $y
}

# =============================================================================
# Trees
# =============================================================================
# Each tree is built from its root buffer in the root group. A trunk of
# repeaters runs to the middle of the tree's sinks, and below it each level
# halves its sinks by location a fixed number of times and puts a buffer at
# the middle of each part, down to the leaf drivers. Every gate clone and
# ungated leaf buffer is then reached through the same number of stages over
# similar distances, so that no branch waits for a slower one.

proc bisect {points depth} {
  if {$depth == 0 || [llength $points] < 2} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  incr depth -1
  return [concat [bisect [lrange $points 0 [expr {$half - 1}]] $depth] [bisect [lrange $points $half end] $depth]]
}

# A leaf driver's part that spreads wider than a limit is halved until it no
# longer does, so that a sink far from the others gets a leaf driver of its own
# rather than a long wire from one placed among them (run r19: a half_clk
# reset register beside the root group, in a part of north band registers,
# came 113 ps after its leaf driver)
proc split_wide {points extent} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $points] < 2 || $spread <= $extent * [[ord::get_db_block] getDbUnitsPerMicron]} { return [list $points] }
  return [concat {*}[lmap part [bisect $points 1] { split_wide $part $extent }]]
}

# A node drives the parts below it, or at the last level the sinks. It sits at
# the middle of its loads' extent, a leaf driver at its sinks' mean. At a
# level listed as parallel, the node is one buffer for each part, each driving
# its own branch, since a top node that drove all its long branches together
# took some 70 ps at SS.
proc tree_node {mux points level} {
  set splits $::clock_tree(splits,$mux)
  if {$level == [llength $splits]} {
    set loads [lmap point $points { list [list [lindex $point 0]] {*}[lrange $point 1 2] }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points])}]
  } else {
    set parts [bisect $points [lindex $splits $level]]
    if {$level == [llength $splits] - 1} {
      set parts [concat {*}[lmap part $parts { split_wide $part $::clock_tree(leaf_part_extent) }]]
    }
    set loads [lmap part $parts { tree_node $mux $part [expr {$level + 1}] }]
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  }
  if {$level == 0 && !$::clock_tree(top_at_middle,$mux)} {
    lassign [[[ord::get_db_block] findInst u_${mux}_clock_root_buffer] getLocation] x y
  }
  set groups [expr {$level in $::clock_tree(parallel,$mux) ? [lmap load $loads { list $load }] : [list $loads]}]
  set inputs {}
  foreach group $groups {
    set index [llength [dict get $::tree_nodes $mux $level]]
    set name ${mux}_clock_node_${level}_$index
    set buffer [clock_buffer [lindex $::clock_tree(buffers,$mux) $level] $name $x $y]
    dict set ::tree_nodes $mux $level [concat [dict get $::tree_nodes $mux $level] [list $buffer]]
    set net [[$buffer findITerm Y] getNet]
    foreach load $group {
      set load_net [repeat $net $x $y {*}[lrange $load 1 2] $::clock_tree(edge_step,$mux) ${name}_repeater]
      foreach iterm [lindex $load 0] {
        $iterm disconnect
        $iterm connect $load_net
      }
    }
    lappend inputs [$buffer findITerm A]
  }
  return [list $inputs $x $y]
}

# Repeaters at equal steps along a long clock wire; returns the net at its end
proc repeat {net from_x from_y to_x to_y step prefix} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {$step <= 0} { return $net }
  set repeaters [expr {max(0, int(ceil($length / ($step * $units))) - 1)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set repeater [clock_buffer $::clock_tree(trunk_buffer) ${prefix}_$index \
      [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  return $net
}

set tree_nodes [dict create]
foreach mux {core half quarter} {
  set root [$block findNet ${mux}_clock_tree]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && ![string match ${mux}_clock_leaf_* [$inst getName]]} {
      error "${mux}_clock_tree drives [$inst getName], neither a clock gate nor a leaf buffer"
    }
    lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  for {set level 0} {$level <= [llength $clock_tree(splits,$mux)]} {incr level} { dict set tree_nodes $mux $level {} }
  lassign [tree_node $mux $sinks 0] middle_inputs middle_x middle_y

  # The trunk from the root buffer to the top node
  lassign [[$block findInst u_${mux}_clock_root_buffer] getLocation] root_x root_y
  set length [expr {(abs($middle_x - $root_x) + abs($middle_y - $root_y)) / double([$block getDbUnitsPerMicron])}]
  set source [repeat $root $root_x $root_y $middle_x $middle_y $clock_tree(trunk_step,$mux) ${mux}_clock_trunk]
  foreach iterm $middle_inputs { $iterm connect $source }
  puts [format "%s tree: trunk over %.1f um, nodes by level %s" $mux $length [join [lmap {level nodes} [dict get $tree_nodes $mux] { llength $nodes }] /]]
}
detailed_placement

# Ungated leaf nets of a tree: nets that reach a register or an SRAM
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match {*DFF*} $name] || [regexp {^(SDF|fakeram)} $name]} {
        set is_leaf 1
        continue
      }
      if {[string match ICG* $name]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$is_leaf} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM clock pin, about 25 fF, gets a buffer of its own, hung first on
# the output of the nearest node at the SRAM level of the core tree
set sram_nodes [dict get $tree_nodes core $clock_tree(sram_level)]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_tree(macro_buffer)] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set best ""
  set best_distance 1e30
  foreach node $sram_nodes {
    lassign [$node getLocation] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach {iterm mux x y} $forwarded {
  $iterm connect [nearest_leaf [leaf_nets [$block findNet ${mux}_clock_tree]] $x $y]
}

# =============================================================================
# Wide wires on the upper levels
# =============================================================================
# The long nets of each tree (root, trunk, repeaters and every level above
# the leaf drivers) get twice the width and spacing on M5 to M7, where their
# long runs lie. Their wires are some 100 um from stage to stage, and at the
# kit's 19 ohm/um on M5 the wire took 23 to 32 ps of each such stage of the
# core tree at SS (run r19, routed and extracted); a wider wire halves its
# resistance. The placement estimate counts the rule: with it on every layer,
# the tree stage of run r20 gave core_clk 268.0 to 318.7 ps at SS (estimated)
# against 311.1 to 366.2 without it (run r19). On every layer, though, run
# r20's detailed route stalled at about 270 violations after ten iterations,
# where the same placement without the rule reached 0 in six (run r19). These
# nets reach their pins through M2 to M4 among the cells' own pins, so the
# rule was kept off those layers; on M5 to M7 the route of run r21 still
# ended with 51 violations, all "Rect Only" on M5 (the kit allows rectangles
# only there). The rule is off in the settings.

if {$clock_tree(wide_wires)} {
  create_ndr -name clock_wide -width [list $clock_tree(wide_layers) "*$clock_tree(wide_width)"] \
    -spacing [list $clock_tree(wide_layers) "*$clock_tree(wide_spacing)"]
  set wide_rule [$block findNonDefaultRule clock_wide]
  set wide 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^(core|half|quarter)_clock_(tree$|trunk_|node_)} $name -> mux]} continue
    set upper [expr {[regexp {_clock_tree$|_clock_trunk_\d+_net$|_repeater_\d+_net$} $name] ||
      ([regexp {_clock_node_(\d+)_\d+_net$} $name -> level] && $level < [llength $clock_tree(splits,$mux)])}]
    if {!$upper} continue
    $net setNonDefaultRule $wide_rule
    incr wide
  }
  puts "wide wires: $wide clock nets"
}

write_db $build_dir/6_1_trees.odb

# =============================================================================
# Leaf balance
# =============================================================================
# For each clock, spread leaf nets are split into local clusters, the top
# branches are balanced, and leaf drivers that still lead the clock's late end
# by more than a window are delayed at their inputs.

set ::clock_tree_built 1
read_constraints $place(sdc)
foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_pin_of {cell} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
}

# The divider flops sit on the core root mux ahead of the tree
proc tree_sinks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {![string match u_clock_reset.u_*_divider.* [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  if {$clock eq "core_clk"} {
    foreach iterm $::macro_pins { lappend pins [get_pins [[$iterm getInst] getName]/clk] }
  }
  return $pins
}

proc register_sinks {clock} {
  return [lmap pin [tree_sinks $clock] { if {[get_property [get_cells -of_objects $pin] ref_name] in $::kit(macros)} continue; set pin }]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc latest {pins fraction} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  return [lindex $arrivals [expr {min([llength $arrivals] - 1, int([llength $arrivals] * $fraction))}]]
}

# Balance buffers between each leaf net and the given clock pins on it, one
# for each local cluster of the pins. The buffers are made in the database
# directly, since insert_buffer takes about a second for each.
proc delay_pins {pins tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree(balance_cell)]
  set groups {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [$iterm getNet] $iterm
  }
  set index 0
  dict for {net group} $groups {
    foreach iterms [split_by_extent $group $::clock_tree(gate_fanout) $::gate_extent] {
      set buffer [odb::dbInst_create $block $master clock_balance_${tag}_$index]
      set output [odb::dbNet_create $block clock_balance_net_${tag}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[centre $iterms]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return $index
}

# Balance buffers go ahead of each entity (a clock pin or a leaf buffer) that
# leads the late end by more than a window. One step is made first, whose
# delay sets how many further steps each entity gets, and a last step is
# made for any still early. The late end is read once, so that an entity that
# overshoots does not move it.
proc balance {entities late window measure insert tag} {
  set first {}
  foreach entity $entities {
    set arrival [$measure $entity]
    if {$arrival < $late - $window} { dict set first $entity $arrival }
  }
  if {![dict size $first]} { return {0 0} }
  set buffers [$insert [dict keys $first] ${tag}_1]
  estimate_parasitics -placement

  set chains {}
  dict for {entity before} $first {
    set arrival [$measure $entity]
    set step [expr {max(5.0, $arrival - $before)}]
    set more [expr {min($::clock_tree(balance_steps) - 2, int(ceil(($late - $window - $arrival) / $step)))}]
    for {set chain 1} {$chain <= $more} {incr chain} { dict lappend chains $chain $entity }
  }
  set steps 1
  if {[dict size $chains]} {
    dict for {chain group} $chains { incr buffers [$insert $group ${tag}_[incr steps]] }
    estimate_parasitics -placement
  }

  set early {}
  foreach entity [dict keys $first] {
    if {[$measure $entity] < $late - $window} { lappend early $entity }
  }
  if {[llength $early]} {
    incr buffers [$insert $early ${tag}_[incr steps]]
    estimate_parasitics -placement
  }
  return [list $steps $buffers]
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The last buffer of the tree above a clock pin, through clock gates and
# balance buffers
proc leaf_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match clock_balance_* [$inst getName]]} {
      set iterm [$inst findITerm A]
    } else {
      return $inst
    }
  }
}

proc leaf_arrival {driver} {
  return [mean_arrival [dict get $::leaf_sinks $driver]]
}

# One balance buffer at the input of each given buffer
proc delay_inputs {drivers tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree(balance_cell)]
  set index 0
  foreach driver $drivers {
    set input [$driver findITerm A]
    if {$input eq "NULL"} continue
    set buffer [odb::dbInst_create $block $master clock_balance_${tag}_$index]
    set output [odb::dbNet_create $block clock_balance_net_${tag}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[lrange [$input getAvgXY] 1 2]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

set balance_report [open $build_dir/6_1_clock_balance.rpt w]
puts $balance_report [format "%-12s %-8s %7s %10s %10s %10s %7s %8s" clock band sinks "early (ps)" "late (ps)" \
  "spread" steps buffers]
flush $balance_report

proc report_spread {clock band pins steps buffers} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  puts $::balance_report [format "%-12s %-8s %7d %10.1f %10.1f %10.1f %7s %8d" $clock $band [llength $pins] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $steps $buffers]
}

# Leaf nets of the register trees that spread wider than a gate clone's
# cluster, or whose clock pin slew at SS exceeds a bound for the 60 ps limit at
# TT, get a buffer for each local cluster, as the clones have
proc split_wide_leaves {pins tag} {
  set groups {}
  foreach pin $pins { dict lappend groups [get_nets -of_objects $pin] $pin }
  set wide {}
  dict for {net group} $groups {
    set points [lmap pin $group { lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2 }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set slew [tcl::mathfunc::max {*}[lmap pin $group { get_property $pin slew_max }]]
    if {$extent > $::leaf_extent || $slew > $::clock_tree(leaf_slew)} { lappend wide {*}$group }
  }
  if {![llength $wide]} { return 0 }
  return [delay_pins $wide $tag]
}

set leaf_extent [expr {round($clock_tree(leaf_extent) * [$block getDbUnitsPerMicron])}]
# The top node of a tree whose branches differ in length, such as the half
# tree's near AXI branch and far north branches, gets balance cells at its
# input, one step at a time for all of them, until its branch's late end is
# within branch_window of the latest branch
proc top_node_of {pin mux} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ${mux}_clock_node_0_* [$inst getName]]} { return $inst }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  }
}

proc balance_branches {clock} {
  set mux [lindex [split $clock _] 0]
  set branches {}
  foreach pin [register_sinks $clock] {
    set node [top_node_of $pin $mux]
    if {$node ne ""} { dict lappend branches $node $pin }
  }
  if {[dict size $branches] < 2} { return {0 0} }
  set buffers 0
  for {set step 1} {$step <= $::clock_tree(branch_steps)} {incr step} {
    set lates [dict map {node pins} $branches { latest $pins $::clock_tree(late_fraction) }]
    set target [expr {[tcl::mathfunc::max {*}[dict values $lates]] - $::clock_tree(branch_window)}]
    set early [dict keys [dict filter $lates script {node late} { expr {$late < $target} }]]
    if {![llength $early]} break
    incr buffers [delay_inputs $early ${mux}_clock_tree_branch_$step]
    estimate_parasitics -placement
  }
  return [list [expr {$step - 1}] $buffers]
}

foreach clock {core_clk half_clk quarter_clk} {
  set tree [lindex [split $clock _] 0]_clock_tree
  set pins [register_sinks $clock]
  set split [split_wide_leaves $pins ${tree}_split]
  estimate_parasitics -placement
  lassign [balance_branches $clock] steps buffers
  report_spread $clock branches $pins $steps $buffers
  set leaf_sinks {}
  foreach pin $pins { dict lappend leaf_sinks [leaf_driver $pin] $pin }
  lassign [balance [dict keys $leaf_sinks] [latest $pins $clock_tree(late_fraction)] $clock_tree(leaf_window) \
    leaf_arrival delay_inputs $tree] steps buffers
  report_spread $clock registers $pins $steps [expr {$split + $buffers}]
}
set core_late [latest [register_sinks core_clk] $clock_tree(late_fraction)]

# =============================================================================
# SRAM clocks
# =============================================================================
# Each SRAM's clock buffer is tried on the nearest node of every level of the
# core tree, all SRAMs at once, and the SRAM's clock arrival, its input hold
# slack and its input and output setup slack are read at SS. The deepest level
# is kept at which hold at SS keeps sram_hold and both setup slacks keep
# sram_margin. The SRAMs need 50 ps of input hold at every corner, and with
# the cell and wire delays about 0.7 times those at SS, hold at FF is about
# 0.7 times that at SS less 17 ps, so sram_hold at SS leaves a few ps at FF.
# Clocked from the tree's deepest level, the SRAMs came after the registers
# that feed them, and hold repair put 3,291 delay cells at their inputs (run
# r18).

proc sram_timing {inst} {
  set hold 1e30
  set setup_in 1e30
  set setup_out 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup_in [expr {min($setup_in, [get_property $pin slack_max])}]
    } elseif {[$iterm isOutputSignal]} {
      set setup_out [expr {min($setup_out, [get_property $pin slack_max])}]
    }
  }
  return [list [pin_arrival [get_pins [$inst getName]/clk]] $hold $setup_in $setup_out]
}

proc nearest_node {nodes x y} {
  set best ""
  set best_distance 1e30
  foreach node $nodes {
    lassign [$node getLocation] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

set sram_report [open $build_dir/6_1_sram_clocks.rpt w]
puts $sram_report [format "%-44s %5s %9s %9s %9s %9s" SRAM level "clock" hold "setup in" "setup out"]
set sram_buffers [lmap iterm $macro_pins { [[$iterm getNet] getFirstOutput] getInst }]
set trials {}
foreach level [lrange [dict keys [dict get $tree_nodes core]] 1 end] {
  set nodes [dict get $tree_nodes core $level]
  foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[[nearest_node $nodes {*}[$buffer getLocation]] findITerm Y] getNet]
  }
  estimate_parasitics -placement
  foreach buffer $sram_buffers iterm $macro_pins {
    set timing [sram_timing [$iterm getInst]]
    dict set trials [$buffer getName] $level [list [[$buffer findITerm A] getNet] {*}$timing]
    puts $sram_report [format "%-44s %5d %9.1f %9.1f %9.1f %9.1f" [[$iterm getInst] getName] $level {*}$timing]
  }
}
foreach buffer $sram_buffers {
  set chosen ""
  set best_score -1e30
  dict for {level trial} [dict get $trials [$buffer getName]] {
    lassign $trial net arrival hold_slack setup_in setup_out
    if {$arrival < $core_late - $clock_tree(sram_skew) || $arrival > $core_late} continue
    set score [expr {min($hold_slack - $clock_tree(sram_hold), min($setup_in, $setup_out) - $clock_tree(sram_margin))}]
    if {$score >= 0 || $score > $best_score} {
      set chosen $level
      set best_score $score
    }
  }
  if {$chosen eq ""} { set chosen [lindex [dict keys [dict get $trials [$buffer getName]]] end] }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $trials [$buffer getName] $chosen] 0]
  puts $sram_report [format "%-44s chosen level %d" [$buffer getName] $chosen]
}
close $sram_report
estimate_parasitics -placement

# =============================================================================
# Crossing balance
# =============================================================================
# Each crossing band (fronthaul north, AXI west, antenna south) is balanced
# alone. The clock pins of the band's divided registers are delayed to within
# a narrow window of the band's latest pin, and those of their core partners
# to within a wider window of a point a little ahead of it. The divided trees
# carry the divider and its mux and come about 20 ps earlier against the core
# tree at FF than at SS, so the divided side is kept late at SS.

# Bands by the divided register's place, as the clock-target check counts
# them: south below the macro rows, west beside them up to the section tables,
# north above them and east beside them on the other side. Taken against all
# macros, the section tables among them, the north band's MAC registers fell
# into the west band with the AXI registers, and one target served both.
set row_boxes {}
set table_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_section_table.* [$inst getName]]} {
    lappend table_boxes [$inst getBBox]
  } else {
    lappend row_boxes [$inst getBBox]
  }
}
set rows_bottom   [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
set rows_top      [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]
set rows_left     [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]]
set rows_right    [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]]
set tables_bottom [tcl::mathfunc::min {*}[lmap box $table_boxes { $box yMin }]]

proc band_of {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  if {$y < $::rows_bottom}                        { return south }
  if {$x < $::rows_left && $y < $::tables_bottom} { return west }
  if {$y > $::rows_top}                           { return north }
  if {$x > $::rows_right}                         { return east }
  return macro_rows
}

# {band {divided {pin name pin ...} core {...}}}, the clock pins of both sides
# of each band. Every path to an endpoint is searched, since one endpoint can
# have several launches.
proc crossing_pins {} {
  set found {}
  foreach divided {half_clk quarter_clk} {
    foreach {from to divided_side} [list $divided core_clk startpoint core_clk $divided endpoint] {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000000 -endpoint_path_count 10000 -unique_paths_to_endpoint -slack_max 1e30]
      foreach path $paths {
        set cells {}
        foreach side {startpoint endpoint} {
          set pin [get_property $path $side]
          if {[get_property $pin is_port]} break
          dict set cells $side [get_cells -of_objects $pin]
        }
        if {[dict size $cells] < 2} continue
        # A crossing into a clock gate's enable moves no register pair, on
        # either side: a divided gate's clock pin taken as a crossing pin
        # delayed every register behind the gate, which then got a step of
        # its own as well (run r10: the west band's axi_rdata registers 40
        # ps past the band's late end)
        if {[string match ICG* [get_property [dict get $cells endpoint] ref_name]]} continue
        set band [band_of [dict get $cells $divided_side]]
        foreach side {startpoint endpoint} {
          set pin [clock_pin_of [dict get $cells $side]]
          dict set found $band [expr {$side eq $divided_side ? "divided" : "core"}] [get_full_name $pin] $pin
        }
      }
    }
  }
  return $found
}

dict for {band sides} [crossing_pins] {
  set divided [dict values [dict get $sides divided]]
  set core [dict values [dict get $sides core]]
  set late [expr {min([latest [concat $divided $core] 1.0], $core_late + $clock_tree(crossing_lead))}]
  lassign [balance $divided $late $clock_tree(divided_window) pin_arrival delay_pins ${band}_divided] steps buffers
  report_spread divided $band $divided $steps $buffers
  lassign [balance $core [expr {$late - $clock_tree(crossing_lead)}] $clock_tree(core_window) pin_arrival delay_pins \
    ${band}_core] steps buffers
  report_spread core $band $core $steps $buffers
}
close $balance_report

# =============================================================================
# Forwarded clocks after the balance
# =============================================================================
# The crossing balance delays the port registers of each interface (up to six
# steps in the south band), which left ant_clk, taken from a leaf before the
# balance, 39.9 ps ahead of its port registers at SS (run r10, tree stage).
# Each forwarded clock's buffer is now joined to whichever of three nets puts
# its pin nearest the mean arrival of its interface's port registers: the
# leaf it had, the clock net of the divided register nearest the pin, and the
# net one stage above that register's clock driver, each taken above any
# clock gate; a pin still early then gets balance cells ahead of its buffer.

# The net above every clock gate on the way from a net to its tree's root. A
# forwarded clock taken below a gate stops with the gate's enable: in run r12
# the nearest register to ant_clk's pin sat behind the downlink port's load
# gate, and ant_clk toggled only while that port loaded (the sign-off's
# equivalence and gate-level checks failed on it).
proc ungated {net} {
  set result $net
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set current [$input getNet]
    if {$gate} { set result $current }
  }
  return $result
}

proc forwarded_offset {iterm port_pin registers} {
  estimate_parasitics -placement
  set mean [mean_of [lmap pin $registers { midway $pin }]]
  return [list [expr {[midway $port_pin] - $mean}] $mean]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc port_register_pins {clock patterns forwarded_port} {
  set ports [get_ports $patterns]
  set inputs  [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
  set outputs [lmap port $ports {
    if {[get_property $port direction] ne "output" || [get_name $port] eq $forwarded_port} continue
    set port
  }]
  set on_clock [lmap pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] { get_full_name $pin }]
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} { dict set found [get_full_name $candidate] 1 }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { dict set found [get_full_name $pin] 1 }
  }
  return [lmap name [dict keys $found] { if {$name ni $on_clock} continue; get_pins $name }]
}

set forward_report [open $build_dir/6_1_forwarded_clocks.rpt w]
puts $forward_report [format "%-9s %-44s %10s %10s %10s" port net "pin (ps)" "mean (ps)" "offset"]
foreach {iterm mux x y} $forwarded port {fh_clk axi_aclk ant_clk} patterns {{fh_rx_* fh_tx_*} {axi_*} {ant_dl_* ant_ul_*}} {
  set clock ${mux}_clk
  set registers [port_register_pins $clock $patterns $port]
  if {![llength $registers]} { error "$port: no $clock port register" }
  set best ""
  set best_distance 1e30
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set sink [sta::sta_to_db_pin $pin]
    if {[string match u_clock_reset.u_*_divider.* [[$sink getInst] getName]]} continue
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no $clock register for $port" }
  set candidates [list [$iterm getNet] [$best getNet]]
  set driver [[[$best getNet] getFirstOutput] getInst]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend candidates [$input getNet] }
  set port_pin [sta::get_port_pin [get_ports $port]]
  set chosen ""
  set chosen_offset 1e30
  foreach net [lsort -unique [lmap net $candidates { ungated $net }]] {
    $iterm disconnect
    $iterm connect $net
    lassign [forwarded_offset $iterm $port_pin $registers] offset mean
    puts $forward_report [format "%-9s %-44s %10.1f %10.1f %10.1f" $port [$net getName] [midway $port_pin] $mean $offset]
    if {abs($offset) < abs($chosen_offset)} {
      set chosen $net
      set chosen_offset $offset
    }
  }
  $iterm disconnect
  $iterm connect $chosen
  puts $forward_report [format "%-9s chosen %s, offset %.1f ps" $port [$chosen getName] $chosen_offset]

  # A pin still early gets balance cells ahead of its buffer, one step at a
  # time, while each step brings it nearer the mean
  set master [$db findMaster $clock_tree(balance_cell)]
  for {set step 0} {$chosen_offset < 0 && $step < $clock_tree(balance_steps)} {incr step} {
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clock_forward_${port}_$step]
    set output [odb::dbNet_create $block clock_forward_net_${port}_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lassign [forwarded_offset $iterm $port_pin $registers] offset mean
    puts $forward_report [format "%-9s step %d: %-36s %10.1f %10.1f %10.1f" $port $step [$buffer getName] \
      [midway $port_pin] $mean $offset]
    if {abs($offset) >= abs($chosen_offset)} {
      $iterm disconnect
      $iterm connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      break
    }
    set chosen_offset $offset
  }
  if {[ungated [$iterm getNet]] ne [$iterm getNet]} { error "$port is taken below a clock gate" }
  puts $forward_report [format "%-9s final offset %.1f ps after %d balance cells" $port $chosen_offset $step]
  flush $forward_report
}
close $forward_report
estimate_parasitics -placement

# =============================================================================
# Setup repair on the built trees
# =============================================================================

set_dont_use [get_lib_cells $clock_tree(logic_dont_use)]
repair_timing -setup -setup_margin $clock_tree(setup_margin) -skip_vt_swap
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/6_1_clock_tree_paths.rpt

write_db $build_dir/6_1_clock_tree.odb
