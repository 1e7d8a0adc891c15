# =============================================================================
# clock_breakdown.tcl    Insertion delay of a clock tree, segment by segment
# =============================================================================
# For the earliest and the latest sink of each tree, every stage from the
# core_clk port to the clock pin: the cell, its role in the tree, the arrival
# at its output and the delay it adds (cell and the wire before it). Run once
# for each corner (CORNER=ss, then ff), with DB and, once routed, SPEF.
# Writes $build_dir/clock_breakdown_<corner>.rpt.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {ss ff}} { error "CORNER must be ss or ff, not '$corner'" }

load_checkpoint $::env(DB) $corner
set ::clock_tree_built 1
read_constraints constraints/fhc_func.sdc
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open $build_dir/clock_breakdown_$corner.rpt w]
proc line {text} { puts $::report $text; puts $text }

# Midway between early and late, as the clock-target check measures
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The role of a cell in the tree, from its name and master
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    *clock_mux*       { return "root mux" }
    *_divider*        { return "divider" }
    *clock_root*      { return "root buffer" }
    *clock_balance_*_root_* { return "root delay chain" }
    *clock_balance_*_split_* { return "leaf split" }
    *clock_balance_*_branch_* { return "branch balance" }
    *clock_balance_north_* - *clock_balance_south_* - *clock_balance_west_* - *clock_balance_macro_rows_* {
      return "crossing balance"
    }
    *clock_balance_*  { return "leaf balance" }
    *_clock_buffer    { return "SRAM clock buffer" }
    *_clock_trunk_*   { return "trunk repeater" }
    *_clock_node_*_repeater_* { return "branch repeater" }
    *_clock_node_*    { return "level [lindex [split $name _] 3]" }
    *_clock_leaf_*    { return "ungated leaf buffer" }
    port_buffer_*     { return "port input buffer" }
    wire[0-9]*        { return "wire repeater" }
  }
  if {[string match ICG* $master]} { return "clock gate" }
  if {[string match clkbuf_* $name] || [string match *clkbuf* $name]} { return "tree buffer" }
  return "other ($master)"
}

# Stages from the port to a clock pin: {pin-of-driver-output cell role}
proc stages {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 [list $driver $inst]]
    # The clock path goes on through a CLK pin, a root mux's functional input
    # A1 (the divider's output carries data arrivals only, since each divided
    # clock is defined at its mux output), or else the latest input
    set next [$inst findITerm CLK]
    if {$next eq "NULL" && [string match *_clock_mux.u_mux [$inst getName]]} { set next [$inst findITerm A1] }
    set next_arrival -1e30
    foreach input [expr {$next eq "NULL" ? [$inst getITerms] : {}}] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set input_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set input_arrival [get_property $input_pin arrival_max_rise]
      if {![string is double -strict $input_arrival] || abs($input_arrival) > 1e6} continue
      if {$input_arrival > $next_arrival} {
        set next $input
        set next_arrival $input_arrival
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set iterm $next
  }
  return $chain
}

line "Database     $::env(DB)"
line "Corner       $corner, func mode, propagated clocks"
line "Parasitics   $parasitics"
line "Arrival      midway between early and late, from the core_clk edge at its port"
line "Delay        arrival at the stage's output less that at the stage before (cell and the wire into it), ps"
line ""

set dividers [lmap cell [get_cells u_clock_reset.u_*_divider.*] { get_full_name $cell }]
foreach clock {core_clk half_clk quarter_clk} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $dividers} { lappend pins $pin }
  }
  if {$clock eq "core_clk"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
    }
  }
  set sorted [lsort -real -index 1 [lmap pin $pins { list $pin [arrival $pin] }]]
  foreach {which entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    lassign $entry pin total
    line [format "%s, %s sink %s: %.1f ps" $clock $which [get_full_name $pin] $total]
    line [format "  %-22s %-40s %-28s %9s %8s" role cell master arrival delay]
    set before 0.0
    line [format "  %-22s %-40s %-28s %9.1f %8s" "port" core_clk "" $before ""]
    foreach stage [stages $pin] {
      lassign $stage driver inst
      set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      set at [arrival $out]
      line [format "  %-22s %-40s %-28s %9.1f %8.1f" [role $inst] [string range [$inst getName] 0 39] \
        [[$inst getMaster] getName] $at [expr {$at - $before}]]
      set before $at
    }
    line [format "  %-22s %-40s %-28s %9.1f %8.1f" "clock pin" [string range [get_full_name $pin] 0 39] "" $total \
      [expr {$total - $before}]]
    line ""
  }
}
close $report
