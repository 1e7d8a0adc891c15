# =============================================================================
# eco.tcl                Timing repair on the routed database
# =============================================================================
# One repair per step, each at its corner with extracted parasitics, and one
# placement and route for all of them. A database with nothing to repair is
# passed on unchanged.
#
# The SDCs of two modes cannot share a session: OpenSTA can neither unset nor
# replace a port delay with a reference pin, and deleting its clock crashes
# the timer. So each step but the last repairs in a session of its own and
# writes the database unrouted, and the last one places and routes them all.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set input     $eco(input)
set output    $eco(output)
set spef      $build_dir/8_eco_input.spef
set cell_list $build_dir/8_eco_cells.tcl
set report    $build_dir/8_eco.rpt
set route_nets  $build_dir/8_eco_route_nets.tcl
set retry_cells $build_dir/8_eco_retry_cells.tcl
set split_nets  $build_dir/8_eco_split_nets.tcl

# =============================================================================
# Procedures
# =============================================================================

# Session children, each a part of the stage in its own session
proc run_part {part {index 0}} {
  set ::env(ECO_PART) $part
  set ::env(ECO_INDEX) $index
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_PART) ::env(ECO_INDEX)
}

# Mode, corner, check and margin of one repair step
proc use_step {index} {
  set step [lindex $::eco(steps) $index]
  set ::mode   [dict get $step mode]
  set ::corner [dict get $step corner]
  set ::check  [dict get $step check]
  set ::margin $::eco(${::check}_margin)
}

proc step_input {index} {
  if {!$index && [file exists $::build_dir/8_eco_trim.odb]} { return 8_eco_trim.odb }
  if {!$index} { return [trim_input] }
  return 8_eco_step[expr {$index - 1}].odb
}

# The trim starts from the setup room's database where that step ran
proc trim_input {} {
  return [expr {[file exists $::build_dir/8_eco_room.odb] ? "8_eco_room.odb" : $::input}]
}

# A cell whose master changed only in threshold voltage, in place, as the
# clock trim swaps them: footprint and pins are the same, so its wires stay
proc same_footprint {before now} {
  lassign $before master_before x_before y_before
  lassign $now master_now x_now y_now
  if {$x_before != $x_now || $y_before != $y_now} { return 0 }
  regsub {_ASAP7_75t_[A-Z]+$} $master_before "" base_before
  regsub {_ASAP7_75t_[A-Z]+$} $master_now "" base_now
  return [expr {$base_before eq $base_now}]
}

proc load_mode {checkpoint mode parasitics} {
  load_checkpoint $checkpoint $::corner
  read_spef $parasitics
  set ::clock_tree_built 1
  read_constraints [dict get $::finish(modes) $mode]
  # scan_en free in every mode, as in the hold stage (see hold.tcl)
  foreach port $::clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
  set_propagated_clock [all_clocks]
  set_dont_use [get_lib_cells $::clock_tree(logic_dont_use)]
}

proc failing_endpoints {check margin} {
  if {$check eq "slew"} { return [llength [slew_violators $margin]] }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  return [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

proc report_timing_line {step mode checks} {
  set file [open $::report a]
  foreach check $checks {
    if {$check eq "slew"} {
      set over [llength [slew_violators 0.0]]
      set worst [expr {$over ? [format %.1f $::slew_worst] : "-"}]
      puts $file [format "%-9s %-6s %-6s %-6s %10s %10d %13d" $step $mode $::corner $check $worst $over \
        [llength [slew_violators $::eco(slew_margin)]]]
      continue
    }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    puts $file [format "%-9s %-6s %-6s %-6s %10.1f %10d %13d" $step $mode $::corner $check [worst_slack -$delay] \
      [failing_endpoints $check 0.0] [failing_endpoints $check $::margin]]
  }
  close $file
}

# Signal nets (clock nets aside) of the cells that were there before the
# stage, did not move, and stand within distance (um) of a new or moved cell
proc release_neighbours {block before_cells touched distance} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  set bucket [expr {10 * $dbu}]
  set grid [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_cells $name] || ([dict get $before_cells $name] ne $now &&
        ![same_footprint [dict get $before_cells $name] $now])} {
      lappend changed $box
      continue
    }
    dict lappend grid "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }
  set nets [dict create]
  foreach box $changed {
    set x0 [expr {[$box xMin] - $reach}]; set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]; set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid "$bx,$by"]} continue
        foreach inst [dict get $grid "$bx,$by"] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[dict exists $touched [$net getName]]} continue
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Pins whose slew is over the limit less margin (ps), read from the timer's
# own report. The limit is tightened for the query alone: the lower of the
# Liberty and the constraint limit applies, so a margin of 0 reads the
# Liberty limits as they are.
proc slew_violators {margin} {
  set limit [expr {$::eco(slew_limit) - $margin}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::eco(slew_limit) [current_design]
  set pins {}
  set table 0
  # Worst slack against the limit itself
  set ::slew_worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]]} continue
    if {[regexp {^max slew} $line]} continue
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack} [string trim $line]]} { set table 1; continue }
    if {!$table} { error "slew report: line before its table: $line" }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\(VIOLATED\))?$} [string trim $line] -> pin]} {
      error "slew report: unparsed line: $line"
    }
    lappend pins $pin
    set slack [lindex [string trim $line] 3]
    if {$::slew_worst eq "" || $slack < $::slew_worst} { set ::slew_worst $slack }
  }
  if {$::slew_worst ne ""} { set ::slew_worst [expr {$::slew_worst + $margin}] }
  return $pins
}

# Drive strength read from an ASAP7 cell name: xp33 0.33, x1p5 1.5, and an f
# (the fast variant of a buffer) a little above its plain twin
proc drive_strength {drive} {
  regexp {^x(p?)([0-9]*)(p?)([0-9]*)(f?)$} $drive -> lead whole point fraction fast
  set value [expr {$lead eq "p" ? "0.$whole" : ($point eq "p" ? "$whole.$fraction" : $whole)}]
  return [expr {$value + ($fast eq "f" ? 0.05 : 0.0)}]
}

# The next stronger cell of the same function and threshold voltage: the
# same base name and flavour, the same ports, the next larger drive in the
# name, and not in the flow's don't-use list
proc stronger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+?)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} $name -> base drive flavour]} { return "" }
  foreach pattern $::clock_tree(logic_dont_use) {
    if {[string match $pattern $name]} { return "" }
  }
  set strength [drive_strength $drive]
  set best ""
  foreach cell [get_lib_cells */${base}x*$flavour] {
    set other [get_name $cell]
    if {![regexp "^[string map {. \\.} $base](x\[0-9p\]+f?)$flavour\$" $other -> other_drive]} continue
    if {![sta::equiv_cell_ports $lib_cell $cell]} continue
    set other_strength [drive_strength $other_drive]
    if {$other_strength <= $strength} continue
    if {$best eq "" || $other_strength < $best_strength} {
      set best $cell
      set best_strength $other_strength
    }
  }
  return $best
}

# Loads of a net split in two by location: the half away from the driver
# moves to a copy of the driver, placed at that half's centre and fed from the
# same inputs. The net is listed so that the route releases its old wires.
proc split_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set output [$inst findITerm $pin_name]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "split: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  lassign [$inst getLocation] driver_x driver_y
  set far ""
  set far_distance -1
  foreach half $halves {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $half { lindex $load 1 }]] / double([llength $half]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $half { lindex $load 2 }]] / double([llength $half]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $half
      set far_distance $distance
      set centre [list $x $y]
    }
  }

  set name ${inst_name}_split
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
  }
  set net_name [$net getName]_split
  while {[$block findNet $net_name] ne "NULL"} { append net_name _1 }
  set new_net [odb::dbNet_create $block $net_name]
  [$copy findITerm $pin_name] connect $new_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  $copy setOrient R0
  $copy setLocation {*}$centre
  $copy setPlacementStatus PLACED

  set file [open $::split_nets a]
  puts $file [$net getName]
  close $file
  return "$name drives [llength $far] of [llength $loads] loads"
}

# Slew repair on extracted parasitics. Where the driver's own output is fast
# and its loads are slow, the slew is made in the routed wire, and a larger
# driver does not mend it (run r15: 33.8 ps at a BUFx10, 337.7 ps at its far
# loads at FF; 122.7 and 318.4 ps at SS), so such a net is split. Every other driver of a pin over the
# limit less margin takes the next stronger cell of its kind, until no pin is
# over or no driver can grow. Sizing keeps the routed net as it is, where a
# buffer would need a net without parasitics.
proc repair_slew {margin} {
  set sized 0
  set split 0
  set left {}
  # A net split in an earlier step still carries its whole extracted network
  # in this session, so it is not split again
  set done [dict create]
  if {[file exists $::split_nets]} {
    set file [open $::split_nets]
    foreach name [read $file] {
      set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
      dict set done [get_name [get_cells -of_objects $driver]] 1
    }
    close $file
  }
  for {set pass 1} {$pass <= $::eco(slew_passes)} {incr pass} {
    set pins [slew_violators $margin]
    if {![llength $pins]} break
    set drivers [dict create]
    set left {}
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if {![llength $object]} { lappend left "$pin (port)"; continue }
      set net [get_nets -quiet -of_objects $object]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { lappend left "$pin (driven by a port)"; continue }
      set inst [get_name [get_cells -of_objects $driver]]
      if {[dict exists $done $inst]} { lappend left "$pin ($inst split before)"; continue }
      dict set drivers $inst [list $pin $driver]
    }
    set grown 0
    dict for {inst item} $drivers {
      lassign $item pin driver
      set cell [get_lib_cells -of_objects [get_cells $inst]]
      set driver_slew [get_property $driver slew_max]
      set pin_slew [get_property [get_pins $pin] slew_max]
      set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] - 1}]
      if {$driver_slew < $::eco(split_slew_share) * $pin_slew && $fanout >= $::eco(split_fanout)} {
        set result [split_net $inst [get_property $driver lib_pin_name]]
        if {$result eq ""} { lappend left "$pin ($inst drives a port)"; continue }
        report_text [format "slew     pass %d: %s split, %s, for %s (%.1f ps at the driver, %.1f ps at the pin)" \
          $pass $inst $result $pin $driver_slew $pin_slew]
        dict set done $inst 1
        incr split
        incr grown
        continue
      }
      set stronger [stronger_cell $cell]
      if {$stronger eq ""} { lappend left "$pin ($inst, [get_name $cell], none stronger)"; continue }
      if {![replace_cell $inst [get_full_name $stronger]]} { error "slew repair: $inst not resized to [get_name $stronger]" }
      report_text "slew     pass $pass: $inst [get_name $cell] -> [get_name $stronger] for $pin"
      incr sized
      incr grown
    }
    if {!$grown} break
  }
  set pins [slew_violators $margin]
  report_text "slew     $sized drivers resized, $split nets split, [llength $pins] pins still over [expr {$::eco(slew_limit) - $margin}] ps"
  foreach item $left { report_text "slew     left: $item" }
}

proc report_text {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

# The router's callbacks see every resized cell, so it is set up for the
# repair; its routes are replaced after placement. Buffering, buffer removal
# and cloning rebuild nets from the database's guides and stop on those that
# miss a pin (RSZ-0074), so setup repair only sizes cells and swaps pins.
proc repair {} {
  global_route -start_incremental
  if {$::check eq "slew"} {
    repair_slew $::margin
  } elseif {$::check eq "setup"} {
    repair_timing -setup -setup_margin $::margin -skip_vt_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
  } else {
    repair_timing -hold -hold_margin $::margin
  }
  global_route -end_incremental -allow_congestion
}

# Route of the nets that the placement touched, with those of the cells that
# earlier attempts named; timing and parasitics of the result
# Whether the guides of a net cover each of its pins
proc guides_cover_pins {net} {
  set boxes [lmap guide [$net getGuides] { $guide getBox }]
  if {![llength $boxes]} { return 0 }
  set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  foreach pin $pins {
    set covered 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] &&
          [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

proc route_touched_nets {} {
  set block [ord::get_db_block]
  set file [open $::route_nets]
  set names [read $file]
  close $file
  set cells {}
  if {[file exists $::retry_cells]} {
    set file [open $::retry_cells]
    set cells [read $file]
    close $file
  }
  set touched [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: no net $name" }
    dict set touched $name $net
  }
  set released 0
  foreach name $cells {
    # The router prints the database's own name, whose brackets keep their
    # backslashes (run r14: u_reorder.entry_symbol\[8\]\[9\]_reg/SE)
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "ECO route: no cell $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] $net
      incr released
    }
  }
  if {[llength $cells]} { report_text "$released more nets released for [llength $cells] cells named by DRT-1231" }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # A net whose guides from the global-route stage still cover every pin
  # keeps them; only the others are routed globally again. Routed globally in
  # the ECO, with the rest of the block already wired, long nets came out on
  # M2 (run r22: a net of 14 loads 130 um from its driver went from 142 um on
  # M4 to 117 um on M2, 460 ps of slew and -77.5 ps of setup at SS).
  set global 0
  dict for {name net} $touched {
    if {![guides_cover_pins $net]} {
      grt::add_net_to_route $net
      incr global
    }
  }
  report_text "[expr {[dict size $touched] - $global}] nets keep their guides, $global routed globally again"
  set overflow 0
  if {$global} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose
    set messages [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
      error "global route of the touched nets printed no congestion table"
    }
  }

  # With eco(route_all), and in the last attempt, every net is routed again
  # from its guide, as the first route was
  set end_iteration $::eco(route_end_iteration)
  if {[info exists ::env(ECO_ROUTE_ALL)] || $::eco(route_all)} {
    set all 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr all
    }
    report_text "every wire released: $all more nets"
    set end_iteration $::route(end_iteration)
  }
  # The error's own text is only its code, so the pins are read from the log
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::build_dir/8_eco_drc.rpt -droute_end_iter $end_iteration \
                       -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "ECO route: $message" }
    foreach {line pin} $pins {
      lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    set file [open $::retry_cells w]
    puts $file [lsort -unique $cells]
    close $file
    report_text "route stopped on DRT-1231 at [expr {[llength $pins] / 2}] pins"
    exit 3
  }
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::build_dir/8_eco_antennas.rpt]
  if {$antenna_nets && !$violations} {
    repair_antennas -iterations $::route(antenna_iterations) -ratio_margin $::route(antenna_margin)
    detailed_route -output_drc $::build_dir/8_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file $::build_dir/8_eco_antennas.rpt]
  }
  global_connect
  check_supply_pins
  if {!$violations && !$antenna_nets} { write_db $::build_dir/$::output }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::finish(rc_rules)
  report_timing_line "after" $::mode {setup hold slew}
  report_text "$overflow global-route overflow"
  report_text "rerouted [dict size $touched] nets, $violations DRC violations, $antenna_nets antenna violations"
  if {$violations || $antenna_nets} {
    error "the ECO leaves $violations DRC and $antenna_nets antenna violations, see $::build_dir/8_eco_drc.rpt"
  }
  write_spef $::build_dir/8_eco_output.spef
}

# =============================================================================
# Clock trim
# =============================================================================
# The trees are balanced at the tree stage on estimated parasitics at SS. On
# the routed database the crossing pairs between core_clk and the divided
# clocks spread wider: single clock pins came up to 29 ps off their estimate,
# the divided trees' long wires came out faster than estimated, and the
# divided trees come earlier against core_clk at FF than at SS (run r19:
# 61.6 ps in the macro rows at SS, 41.6 and 43.6 ps into core_clk at FF in the
# north and south bands). The trim reads every crossing pair at FF in one
# session and at SS in the next, and brings the worst pair in, one swap at a
# time: a clock cell above the earlier pin (a balance cell, a leaf buffer or
# a gate clone) takes the next slower threshold voltage of the same cell,
# whose footprint and pins are the same, so every wire stays. A swap stands
# only if no pair that it moves gets worse than the target or than it was,
# no pin passes its clock's late end at SS (a divided clock's pin may reach
# core_clk's late end), and no register that it delays
# launches a path with less than eco(trim_setup_margin) of setup slack. At FF
# a swap's change is taken as eco(trim_ff_share) of its change at SS.
#
# A pair over eco(trim_limit) would fail sign-off. Its swap may move pins
# past their clock's late end, as far as eco(trim_skew_bound) after the
# clock's early end, which keeps the clock's skew: one gate's pins spread by
# up to 17 ps, and in run r26 the AXI read-data pairs stopped at 51.0 ps,
# their early pins 22 ps ahead of core_clk's late end and a late pin under
# the same gate 1 ps ahead of it. The insertion at SS then grows instead.
#
# The setup margin holds for every pair, since the route after the repairs
# moves paths by more than the repairs' own margin: in run r26 a trim that let
# such pairs take the AXI address decode from +1.7 to -10 ps, for the setup
# repair to win back, left it at -22.0 ps after the route. Instead, a setup
# repair by sizing ahead of the trim gives every path under
# eco(trim_setup_room) at SS room for the trim (run r25's six AXI write-data
# pairs stopped at 44.6 ps on high_word, whose path had 10.9 ps).

proc clock_pin_name {cell} {
  set pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  if {[llength $pins] != 1} { error "clock trim: [get_full_name $cell] has [llength $pins] clock pins" }
  return [get_full_name $pins]
}

# Pairs {launch clock pin, capture clock pin} of the setup paths between
# core_clk and each divided clock, registers on both sides
proc crossing_pairs {} {
  set pairs [dict create]
  foreach divided {half_clk quarter_clk} {
    foreach {from to} [list core_clk $divided $divided core_clk] {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000000 -endpoint_path_count 10000 -unique_paths_to_endpoint -slack_max 1e30]
      if {![llength $paths]} { error "clock trim: no path from $from to $to" }
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} continue
        set capture [get_property $path endpoint_clock_pin]
        if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} continue
        dict set pairs [list [clock_pin_name [get_cells -of_objects $start]] [get_full_name $capture]] 1
      }
    }
  }
  return [dict keys $pairs]
}

# A pin by its full name, brackets taken as they are
proc pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { error "clock trim: no pin $name" }
  return $pin
}

proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock trim: no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc trim_read {file_name} {
  set file [open $file_name w]
  foreach pair [crossing_pairs] {
    foreach name $pair { puts $file [list $name [midway [pin_named $name]]] }
  }
  close $file
}

# Clock pins of registers and SRAMs below a cell, through gates and buffers
proc sinks_below {inst} {
  if {[dict exists $::below $inst]} { return [dict get $::below $inst] }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend pins {*}[sinks_below $load]
      } else {
        lappend pins [get_full_name [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  dict set ::below $inst $pins
  return $pins
}

# Cells above a clock pin that a swap may slow: buffers and gates up to the
# first that clocks more than eco(trim_sinks) pins
proc trim_candidates {pin_name} {
  set iterm [sta::sta_to_db_pin [pin_named $pin_name]]
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} break
    if {[llength [sinks_below $inst]] > $::eco(trim_sinks)} break
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return $cells
}

proc slower_flavour {master} {
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} { return "" }
  set ladder $::eco(trim_flavours)
  set index [lsearch -exact $ladder $flavour]
  if {$index < 0 || $index == [llength $ladder] - 1} { return "" }
  return $base[lindex $ladder [expr {$index + 1}]]
}

# Worst setup slack of the paths that the given registers launch
proc launch_slack {pins} {
  set worst 1e30
  foreach name $pins {
    set cell [get_cells -of_objects [pin_named $name]]
    if {[get_property $cell ref_name] in $::kit(macros)} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc pair_skew {pair} {
  lassign $pair launch capture
  set ss [expr {[dict get $::trim_ss $capture] - [dict get $::trim_ss $launch]}]
  set ff [expr {[dict get $::trim_ff $capture] - [dict get $::trim_ff $launch]}]
  return [list $ss $ff [expr {max(abs($ss), abs($ff))}]]
}

proc trim_clocks {ff_file} {
  set ::below [dict create]
  set ::trim_ff [dict create]
  set file [open $ff_file]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "clock trim: unparsed line: $line" }
    dict set ::trim_ff {*}$line
  }
  close $file
  set pairs [crossing_pairs]
  set ::trim_ss [dict create]
  set of_pin [dict create]
  foreach pair $pairs {
    foreach name $pair {
      if {![dict exists $::trim_ff $name]} { error "clock trim: $name has no arrival at FF" }
      dict set ::trim_ss $name [midway [pin_named $name]]
      dict lappend of_pin $name $pair
    }
  }
  # Each clock's late end at SS, which no trimmed pin may pass, and its early
  # end, the divider flops ahead of the core tree aside
  set late_end [dict create]
  set early_end [dict create]
  foreach clock {core_clk half_clk quarter_clk} {
    set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered]
    if {$clock eq "core_clk"} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend pins [pin_named "[$inst getName]/clk"] }
      }
    }
    set late -1e30
    set early 1e30
    foreach pin $pins {
      set arrival [midway $pin]
      set late [expr {max($late, $arrival)}]
      if {![string match u_clock_reset.u_*_divider.* [get_full_name [get_cells -of_objects $pin]]]} {
        set early [expr {min($early, $arrival)}]
      }
      dict set late_end [get_full_name $pin] clock $clock
    }
    dict set late_end $clock $late
    dict set early_end $clock $early
  }
  set worst_before 0.0
  foreach pair $pairs { set worst_before [expr {max($worst_before, [lindex [pair_skew $pair] 2])}] }

  set stuck [dict create]
  set swaps 0
  for {set iteration 0} {$iteration < $::eco(trim_iterations)} {incr iteration} {
    set worst ""
    set worst_value -1
    foreach pair $pairs {
      if {[dict exists $stuck $pair]} continue
      set value [lindex [pair_skew $pair] 2]
      if {$value > $worst_value} { set worst $pair; set worst_value $value }
    }
    if {$worst eq "" || $worst_value <= $::eco(trim_target)} break
    lassign [pair_skew $worst] ss ff
    lassign $worst launch capture
    set early [expr {$ss + $ff > 0 ? $launch : $capture}]
    set over [expr {$worst_value > $::eco(trim_limit)}]
    set done 0
    foreach inst [trim_candidates $early] {
      set from [[$inst getMaster] getName]
      set to [slower_flavour $from]
      if {$to eq ""} continue
      set moved [sinks_below $inst]
      set slack_before [launch_slack $moved]
      set before [dict create]
      set old [dict create]
      foreach name $moved {
        dict set before $name [midway [pin_named $name]]
        if {[dict exists $of_pin $name]} {
          foreach pair [dict get $of_pin $name] { dict set old $pair [lindex [pair_skew $pair] 2] }
        }
      }
      if {![replace_cell [$inst getName] $to]} { error "clock trim: [$inst getName] not swapped to $to" }
      set saved_ss $::trim_ss
      set saved_ff $::trim_ff
      set ok 1
      foreach name $moved {
        set now [midway [pin_named $name]]
        if {[dict exists $late_end $name]} {
          set clock [dict get $late_end $name clock]
          set bound [dict get $late_end $clock]
          if {$clock ne "core_clk"} { set bound [expr {max($bound, [dict get $late_end core_clk])}] }
          if {$over} { set bound [expr {max($bound, [dict get $early_end $clock] + $::eco(trim_skew_bound))}] }
          if {$now > $bound} { set ok 0; break }
        }
        if {[dict exists $::trim_ss $name]} {
          set delta [expr {$now - [dict get $before $name]}]
          dict set ::trim_ss $name $now
          dict set ::trim_ff $name [expr {[dict get $::trim_ff $name] + $::eco(trim_ff_share) * $delta}]
        }
      }
      if {$ok} {
        dict for {pair value} $old {
          if {[lindex [pair_skew $pair] 2] > max($::eco(trim_target), $value) + 0.05} { set ok 0; break }
        }
      }
      if {$ok && [lindex [pair_skew $worst] 2] >= $worst_value} { set ok 0 }
      if {$ok} {
        set slack_after [launch_slack $moved]
        if {$slack_after < min($::eco(trim_setup_margin), $slack_before)} { set ok 0 }
      }
      if {!$ok} {
        set ::trim_ss $saved_ss
        set ::trim_ff $saved_ff
        if {![replace_cell [$inst getName] $from]} { error "clock trim: [$inst getName] not restored to $from" }
        continue
      }
      incr swaps
      lassign [pair_skew $worst] new_ss new_ff
      report_text [format "trim     %s %s -> %s, %d pins: %s to %s, SS %.1f -> %.1f, FF %.1f -> %.1f ps" \
        [$inst getName] $from $to [llength $moved] $launch $capture $ss $new_ss $ff $new_ff]
      set done 1
      break
    }
    if {!$done} { dict set stuck $worst 1 }
  }
  set worst_after 0.0
  foreach pair $pairs { set worst_after [expr {max($worst_after, [lindex [pair_skew $pair] 2])}] }
  report_text [format "trim     %d crossing pairs, %d swaps, %d pairs left that no swap mends; worst of SS and FF %.1f -> %.1f ps" \
    [llength $pairs] $swaps [dict size $stuck] $worst_before $worst_after]
  foreach pair [dict keys $stuck] {
    lassign [pair_skew $pair] ss ff
    report_text [format "trim     left: %s to %s, SS %.1f, FF %.1f ps" {*}$pair $ss $ff]
  }
  return $swaps
}

# =============================================================================
# Parts in sessions of their own
# =============================================================================
# extract: parasitics and cell list of the input. Extraction rewrites the
# wires and drops the router's patches, so no session that writes the
# database extracts before it writes.
# repair: one step's repair, written unplaced for the next step.
# timing: one step's timing after the route.

if {[info exists ::env(ECO_PART)]} {
  use_step $::env(ECO_INDEX)
  switch $::env(ECO_PART) {
    extract {
      load_checkpoint $build_dir/$input $corner
      define_process_corner -ext_model_index 0 X
      set file [open $cell_list w]
      foreach inst [[ord::get_db_block] getInsts] {
        puts $file [list [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]]
      }
      close $file
      extract_parasitics -ext_model_file $finish(rc_rules)
      write_spef $spef
    }
    repair {
      load_mode $build_dir/[step_input $::env(ECO_INDEX)] $mode $spef
      report_timing_line "before" $mode {setup hold slew}
      if {[failing_endpoints $check $margin]} {
        repair
        report_timing_line "repaired" $mode $check
      }
      write_db $build_dir/8_eco_step$::env(ECO_INDEX).odb
    }
    room {
      set ::corner ss
      set ::check setup
      set ::margin $eco(trim_setup_room)
      load_mode $build_dir/$input func $spef
      report_timing_line "before" func setup
      global_route -start_incremental
      repair_timing -setup -setup_margin $eco(trim_setup_room) -skip_vt_swap -skip_buffer_removal -skip_buffering \
        -skip_gate_cloning
      global_route -end_incremental -allow_congestion
      report_timing_line "room" func setup
      write_db $build_dir/8_eco_room.odb
    }
    trim_read {
      set ::corner ff
      load_mode $build_dir/[trim_input] func $spef
      trim_read $build_dir/8_eco_trim_ff.txt
    }
    trim {
      set ::corner ss
      load_mode $build_dir/[trim_input] func $spef
      if {[trim_clocks $build_dir/8_eco_trim_ff.txt]} { write_db $build_dir/8_eco_trim.odb }
    }
    route {
      load_mode $build_dir/8_eco_placed.odb $mode $spef
      route_touched_nets
    }
    timing {
      load_mode $build_dir/$output $mode $build_dir/8_eco_output.spef
      report_timing_line "after" $mode {setup hold slew}
    }
  }
  exit
}

file delete $report $split_nets $build_dir/8_eco_room.odb $build_dir/8_eco_trim.odb $build_dir/8_eco_trim_ff.txt
if {!$eco(enabled)} {
  report_text "ECO off in the settings, database passed on unchanged"
  file copy -force $build_dir/$input $build_dir/$output
  exit
}
report_text [format "%-9s %-6s %-6s %-6s %10s %10s %13s" step mode corner check "WNS (ps)" "under 0" "under margin"]
run_part extract
if {$eco(clock_trim)} {
  run_part room
  run_part trim_read
  run_part trim
}

# =============================================================================
# Repair
# =============================================================================

set last [expr {[llength $eco(steps)] - 1}]
for {set index 0} {$index < $last} {incr index} {
  run_part repair $index
}
use_step $last
load_mode $build_dir/[step_input $last] $mode $spef
report_timing_line "before" $mode {setup hold slew}
if {[failing_endpoints $check $margin]} {
  repair
  report_timing_line "repaired" $mode $check
}

set block [ord::get_db_block]
set file [open $cell_list]
set before_cells [dict create {*}[read $file]]
close $file
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict set changed_cells $name 1
    continue
  }
  set before [dict get $before_cells $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[lindex $before 0] ne [lindex $now 0] && ![same_footprint $before $now]} { dict set changed_cells $name 1 }
}
if {![dict size $changed_cells]} {
  if {[file exists $build_dir/8_eco_trim.odb]} {
    report_text "no cell new or resized, the clock trim's swaps need no route"
    write_db $build_dir/$output
  } else {
    report_text "no cell new or resized, database passed on unchanged"
    file copy -force $build_dir/$input $build_dir/$output
  }
  exit
}

# =============================================================================
# Placement
# =============================================================================
# Cells that were there before the stage are locked, so that only the new and
# resized ones move and the rest of the routing stays as it is

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# =============================================================================
# Routing
# =============================================================================
# The nets of new, resized or moved cells lose their wires and get new guides
# from a global route of those nets alone. That route counts the other nets'
# wires as blockages, so it may report overflow where detailed routing still
# finds room; the overflow is recorded.

set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before_cells $name] && ([dict get $before_cells $name] eq $now ||
      [same_footprint [dict get $before_cells $name] $now])} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}

# A split net keeps its driver but loses loads, so its old wires go too
if {[file exists $split_nets]} {
  set file [open $split_nets]
  foreach name [read $file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no split net $name" }
    dict set touched $name $net
  }
  close $file
}

# Pins of the cells beside a new or moved one get new access points, and the
# old wires of their nets can block them (DRT-1231 in run r06, on a register
# that the ECO did not touch). Those neighbours' signal nets are rerouted too.
set neighbours [release_neighbours $block $before_cells $touched $eco(neighbour_distance)]
report_text "[llength $neighbours] nets of neighbouring cells released with the touched ones"
foreach net $neighbours { dict set touched [$net getName] $net }
report_text "$moved cells new, resized or moved"

# The placed database and the nets to reroute go to the route, which runs in a
# session of its own so that a retry starts again from this database: in run
# r15 a retry in the session of the stopped route left 546 DRC violations.
write_db $build_dir/8_eco_placed.odb
set file [open $route_nets w]
puts $file [dict keys $touched]
close $file
file delete $retry_cells

# The route can stop with DRT-1231, a pin without access point, on a register
# that the ECO did not touch (runs r06, r14 and r15). The route session then
# names the pins' cells, whose nets are released too in the next attempt. A
# route with those nets released can still end with violations among wires
# that it keeps (run r15: 546 from the fifth iteration to the 64th), so the
# last attempt releases every wire and routes the whole block from its guides.
set retries 0
while {[catch {run_part route $last} message]} {
  if {[info exists ::env(ECO_ROUTE_ALL)]} { error "ECO route: $message" }
  incr retries
  if {![file exists $retry_cells] || $retries >= $eco(route_retries)} {
    set ::env(ECO_ROUTE_ALL) 1
    report_text "route retry $retries, every wire released ($message)"
  } else {
    report_text "route retry $retries"
  }
}
for {set index 0} {$index < $last} {incr index} {
  run_part timing $index
}
