# =============================================================================
# procedures.tcl         Steps shared by the placement stages
# =============================================================================

# The SRAM views are typical-only and serve every corner, but a library name
# can be read only once, so each further corner gets a renamed run-time copy
proc corner_copy {library corner} {
  set name [file tail [file rootname $library]]
  set copy $::build_dir/kit/${name}_$corner.lib
  file mkdir [file dirname $copy]
  set source [open $library]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library (${name}_$corner)" text
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}

# Read a stage's checkpoint with the views of one corner, or of several as
# named timing corners
proc load_checkpoint {checkpoint corners} {
  if {[llength $corners] == 1} {
    foreach library $::kit(libs,$corners) { read_liberty $library }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library $::kit(libs,$corner) {
        if {$corner ne [lindex $corners 0] && [file tail [file rootname $library]] in $::kit(macros)} {
          set library [corner_copy $library $corner]
        }
        read_liberty -corner $corner $library
      }
    }
  }
  read_db $checkpoint
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::pdn(upper_rc) { set_layer_rc -layer $layer -resistance $resistance }
  set_wire_rc -signal -layer [dict get $::place(wire_rc_layer) signal]
  set_wire_rc -clock  -layer [dict get $::place(wire_rc_layer) clock]
  # M1 carries the cells' pins only
  set top_layer [lindex $::floorplan(signal_layers) end]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Read the constraints; an object that matches nothing stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $messages]
  if {$unmatched} { error "$sdc: $unmatched constraints match nothing" }
}

# Every timing endpoint has a constraint, forwarded clock outputs aside. Those
# become clocks only once the trees are built.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set clock_ports $::place(forwarded_clocks)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set unconstrained {}
  foreach line [split $messages \n] {
    if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} { lappend unconstrained $endpoint }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }
}

# Every supply pin on the net of its kind
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open }
    }
  }
  if {$open} { error "$open supply pins are not on their supply net" }
}

# Split pins into clusters of at most limit pins by halving along the wider
# spread, so that each cluster is local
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
