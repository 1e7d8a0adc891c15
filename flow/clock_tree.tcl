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

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# =============================================================================
# Clock roots
# =============================================================================
# The root muxes, the divider flops and one root buffer for each tree form one
# group at the clock entry, just north of the PLL keep-out, so that each mux
# and each divider drives a short local net. Buffers that placement put on the
# clock inputs are taken out first, since their inputs now lie at the pins.

proc collapse_input_buffers {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
    set buffer [$driver getInst]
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

# =============================================================================
# Clock gate clones
# =============================================================================
# Synthesis gives one clock gate to each enable, and some gate over 2,000
# registers across the die. Each gate is cloned by location until every clone
# drives one local cluster directly, so the gates sit at the leaves of the
# trees and need no tree below them.

proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points [lmap iterm $iterms { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [split_by_location $first $limit] [split_by_location $second $limit]]
}

set gate_master [$db findMaster $clock_tree(gate_master)]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set clusters [split_by_location $sinks $clock_tree(gate_fanout)]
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

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement

# The tree builder moves a root it may move, so the legalized root group is held
foreach inst $root_cells { $inst setPlacementStatus FIRM }

# =============================================================================
# Sinks kept off the tree builder
# =============================================================================
# The builder puts the SRAMs on a macro tree of their own, which clocks them
# well before their registers, so their clock pins join the register tree
# afterwards.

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
# Only the three root nets get a tree; the gate clones drive their clusters.

set root_nets [lmap mux {core half quarter} { expr {"${mux}_clock_tree"} }]
clock_tree_synthesis \
  -clk_nets $root_nets \
  -buf_list $clock_tree(buffers) \
  -root_buf $clock_tree(root_buffer) \
  -sink_clustering_enable \
  -sink_clustering_size $clock_tree(cluster_size) \
  -sink_clustering_max_diameter $clock_tree(cluster_diameter) \
  -macro_clustering_size $clock_tree(cluster_size) \
  -macro_clustering_max_diameter $clock_tree(cluster_diameter) \
  -repair_clock_nets


# Leaf nets of a tree: nets that reach a register, an SRAM or a clock gate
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
      if {[string match {*DFF*} $name] || [regexp {^(SDF|ICG|fakeram)} $name]} {
        set is_leaf 1
        continue
      }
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

set core_leaves [leaf_nets [$block findNet core_clock_tree]]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  $iterm connect [nearest_leaf $core_leaves $x $y]
}

foreach {iterm mux x y} $forwarded {
  $iterm connect [nearest_leaf [leaf_nets [$block findNet ${mux}_clock_tree]] $x $y]
}

write_db $build_dir/6_1_trees.odb

# =============================================================================
# Crossing balance
# =============================================================================
# Each crossing band (fronthaul north, AXI west, antenna south) gets one delay
# adjustment: the earlier side's clock pins of the band's crossing registers
# are delayed, in steps of one delay cell per leaf net, until the mean
# arrivals of the two sides agree within a tolerance.

set ::clock_tree_built 1
read_constraints $place(sdc)
foreach port $clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bands by the divided register's place: north and south of the macro rows,
# and the west strip between them
set macro_rows {1e30 -1e30}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set macro_rows [list [expr {min([lindex $macro_rows 0], [$box yMin])}] [expr {max([lindex $macro_rows 1], [$box yMax])}]]
}

proc band_of {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  if {$y >= [lindex $::macro_rows 1]} { return north }
  if {$y <= [lindex $::macro_rows 0]} { return south }
  return west
}

proc clock_pin_of {cell} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
}

# {band {divided {cell 1 ...} core {cell 1 ...}}}, cells as timer objects
proc crossing_registers {} {
  set found {}
  foreach divided {half_clk quarter_clk} {
    foreach {from to divided_side} [list $divided core_clk startpoint core_clk $divided endpoint] {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path $paths {
        set cells {}
        foreach side {startpoint endpoint} {
          set pin [get_property $path $side]
          if {[get_property $pin is_port]} break
          dict set cells $side [get_cells -of_objects $pin]
        }
        if {[dict size $cells] < 2} continue
        set core_side [expr {$divided_side eq "startpoint" ? "endpoint" : "startpoint"}]
        # A crossing into a clock gate's enable moves no register pair
        if {[string match ICG* [get_property [dict get $cells $core_side] ref_name]]} continue
        set band [band_of [dict get $cells $divided_side]]
        dict set found $band divided [dict get $cells $divided_side] 1
        dict set found $band core [dict get $cells $core_side] 1
      }
    }
  }
  return $found
}

proc mean_arrival {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [get_property [clock_pin_of $cell] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $cells]}]
}

# One delay cell between each leaf net and the given cells' clock pins on it
proc delay_pins {cells step tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach cell $cells {
    set pin [clock_pin_of $cell]
    dict lappend groups [get_nets -of_objects $pin] $pin
  }
  set index 0
  dict for {net pins} $groups {
    lassign [centre [lmap pin $pins { sta::sta_to_db_pin $pin }]] x y
    insert_buffer -buffer_cell $::clock_tree(delay_cell) -net $net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name crossing_delay_${tag}_${step}_$index -net_name crossing_delay_net_${tag}_${step}_$index
    incr index
  }
}

set crossings [crossing_registers]
set balance [open $build_dir/6_1_crossing_balance.rpt w]
puts $balance [format "%-6s %9s %9s %12s %12s %10s" band divided core "divided (ps)" "core (ps)" "steps"]
dict for {band sides} $crossings {
  set divided_insts [dict keys [dict get $sides divided]]
  set core_insts [dict keys [dict get $sides core]]
  set steps 0
  while {$steps < $clock_tree(crossing_steps)} {
    set difference [expr {[mean_arrival $divided_insts] - [mean_arrival $core_insts]}]
    if {abs($difference) <= $clock_tree(crossing_tolerance)} break
    incr steps
    if {$difference > 0} {
      delay_pins $core_insts $steps ${band}_core
    } else {
      delay_pins $divided_insts $steps ${band}_divided
    }
    estimate_parasitics -placement
  }
  puts $balance [format "%-6s %9d %9d %12.1f %12.1f %10d" $band [llength $divided_insts] [llength $core_insts] \
    [mean_arrival $divided_insts] [mean_arrival $core_insts] $steps]
}
close $balance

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
