# =============================================================================
# clock_targets.tcl      Clock-tree insertion, skew and inter-tree skew
# =============================================================================
# Run once for each corner (CORNER=ss, then ff): with several corners loaded a
# generated clock's latency mixes them.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

# Targets of the specification, ps
set target(insertion,core_clk)    350.0
set target(insertion,half_clk)    420.0
set target(insertion,quarter_clk) 420.0
set target(skew)                  80.0
set target(inter_tree)            40.0

set divided_clocks {half_clk quarter_clk}
set tree_clocks    [list core_clk {*}$divided_clocks]

# A leaf net with more sinks than this means the clock nets are not buffered
set unbuffered_fanout 100

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {ss ff}} { error "CORNER must be ss or ff, not '$corner'" }
foreach library $kit(libs,$corner) {
  if {![file exists $library]} { error "missing $corner view $library" }
}

# =============================================================================
# Design and parasitics
# =============================================================================

load_checkpoint $::env(DB) $corner
set ::clock_tree_built 1
read_constraints constraints/fhc_func.sdc
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement with the flow's wire RC, not extracted"
}

set report [open $build_dir/clock_targets_$corner.rpt w]
set passed 0
set failed 0

proc line {text} {
  puts $::report $text
  puts $text
}

proc verdict {ok} {
  if {$ok} {
    incr ::passed
    return PASS
  }
  incr ::failed
  return FAIL
}

# Checks that cannot be made stop the run after the report is written
proc unmeasured {text} {
  line "FAIL  $text"
  incr ::failed
}

line "Database     $::env(DB)"
line "Corner       $corner"
line "Mode         func (constraints/fhc_func.sdc), propagated clocks"
line "Parasitics   $parasitics"
line "Arrivals     rising edge, midway between early and late, from the core_clk edge at its port"

# =============================================================================
# Sinks
# =============================================================================
# A sink is a rising-edge register or SRAM clock pin. The divider flops sit on
# the core root ahead of the tree and carry the divided clocks' source latency,
# so they are not counted as core_clk sinks.

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set dividers [get_cells u_clock_reset.u_*_divider.*]
if {[llength $dividers] != 2} { error "expected the two divider flops, found [llength $dividers]" }
set divider_names [lmap cell $dividers { get_full_name $cell }]

foreach clock $tree_clocks {
  set falling [all_registers -fall_clock $clock -clock_pins -edge_triggered]
  if {[llength $falling]} { error "$clock: [llength $falling] falling-edge registers, which the measurement does not handle" }
}

set sinks {}
foreach clock $tree_clocks {
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $divider_names} continue
    if {[dict exists $sinks $cell]} { error "$cell is clocked by [dict get $sinks $cell clock] and $clock" }
    dict set sinks $cell [dict create clock $clock pin $pin inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  }
}

# The SRAMs have no register group in their views and are found as macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $tree_clocks} {
    error "[$inst getName]/clk is clocked by '$clocks'"
  }
  dict set sinks [get_full_name [get_cells -of_objects $pin]] [dict create clock [lindex $clocks 0] pin $pin inst $inst]
}

foreach cell [dict keys $sinks] {
  set box [[dict get $sinks $cell inst] getBBox]
  dict set sinks $cell arrival [arrival [dict get $sinks $cell pin]]
  dict set sinks $cell x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict set sinks $cell y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The port's driving cell and wire come first in every insertion delay below
line [format "Port         core_clk reaches the root mux at %.1f ps" \
  [arrival [get_pins u_clock_reset.u_core_clock_mux.u_mux/A1]]]
line ""

# =============================================================================
# Clock tree present
# =============================================================================

# A SPEF of another database leaves the new clock nets without parasitics
set unannotated {}
if {$spef ne ""} {
  set listing $build_dir/clock_targets_annotation_$corner.txt
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set unannotated [lmap name [lrange [split [read $stream] \n] 1 end] { string map {\\ ""} [string trim $name] }]
  close $stream
  file delete $listing
}

line [format "%-12s %8s %10s %12s" clock sinks "leaf nets" "largest leaf"]
foreach clock $tree_clocks {
  set fanout {}
  set count 0
  dict for {cell sink} $sinks {
    if {[dict get $sink clock] ne $clock} continue
    incr count
    dict incr fanout [get_full_name [get_nets -of_objects [dict get $sink pin]]]
  }
  set largest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
  line [format "%-12s %8d %10d %12d" $clock $count [dict size $fanout] $largest]
  if {!$count} { unmeasured "$clock reaches no sink" }
  if {$largest > $unbuffered_fanout} { unmeasured "$clock: a leaf net drives $largest sinks, so no clock tree is built" }
  set bare 0
  foreach net [dict keys $fanout] {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] eq "output" && [get_full_name $pin] in $unannotated} { incr bare }
    }
  }
  if {$bare} { unmeasured "$clock: $bare leaf nets have no parasitics in $spef" }
}
line ""

# =============================================================================
# Insertion and skew
# =============================================================================
# The pair skew is what report_clock_skew gives over launch and capture pairs,
# with derates, uncertainty and reconvergence pessimism; it is not judged.

# report_clock_skew -clocks stops on an unset variable in this OpenROAD, so
# every clock is reported and the tree clocks are picked out of the file.
foreach check {setup hold} {
  set skew_file $build_dir/clock_targets_skew_$corner.txt
  report_clock_skew -$check > $skew_file
  set stream [open $skew_file]
  set clock ""
  foreach text [split [read $stream] \n] {
    regexp {^Clock (\S+)} $text -> clock
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $text -> value]} { set pair_skew($clock,$check) $value }
  }
  close $stream
  file delete $skew_file
}

line [format "%-12s %8s %8s %8s %7s %-5s %8s %7s %-5s %10s %10s" clock min mean max limit "" skew limit "" \
  "pair setup" "pair hold"]
foreach clock $tree_clocks {
  set arrivals {}
  dict for {cell sink} $sinks {
    if {[dict get $sink clock] eq $clock} { lappend arrivals [dict get $sink arrival] }
  }
  if {![llength $arrivals]} continue
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  set insertion_result [verdict [expr {$latest <= $target(insertion,$clock)}]]
  set skew_result      [verdict [expr {$skew <= $target(skew)}]]
  foreach check {setup hold} {
    set pair($check) [expr {[info exists pair_skew($clock,$check)] ? $pair_skew($clock,$check) : "none"}]
  }
  line [format "%-12s %8.1f %8.1f %8.1f %7.1f %-5s %8.1f %7.1f %-5s %10s %10s" $clock $earliest $mean $latest \
    $target(insertion,$clock) $insertion_result $skew $target(skew) $skew_result $pair(setup) $pair(hold)]
}
line ""

# =============================================================================
# Crossings between the trees
# =============================================================================
# Pairs come from the setup paths between core_clk and each divided clock. A
# pair belongs to the band where its divided-clock register is placed: south
# below the macro rows, west beside them up to the section tables, north above
# them, east beside them on the other side.

set row_boxes   {}
set table_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_section_table.* [$inst getName]]} {
    lappend table_boxes [$inst getBBox]
  } else {
    lappend row_boxes [$inst getBBox]
  }
}
set rows_bottom  [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]] / double($dbu)}]
set rows_top     [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]] / double($dbu)}]
set rows_left    [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]] / double($dbu)}]
set rows_right   [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]] / double($dbu)}]
set tables_bottom [expr {[tcl::mathfunc::min {*}[lmap box $table_boxes { $box yMin }]] / double($dbu)}]

proc band {x y} {
  if {$y < $::rows_bottom}                         { return south }
  if {$x < $::rows_left && $y < $::tables_bottom}  { return west }
  if {$y > $::rows_top}                            { return north }
  if {$x > $::rows_right}                          { return east }
  return "macro rows"
}

# An endpoint that reaches this many paths may hide further launch registers
set paths_per_endpoint 10000

# Path objects do not survive a later timing query, so each path is reduced to
# names before any arrival is read.
set crossings {}
set gates {}
foreach divided $divided_clocks {
  foreach {launch capture} [list core_clk $divided $divided core_clk] {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint -slack_max 1e30]
    set found {}
    set per_endpoint {}
    foreach path $paths {
      set startpoint [get_property $path startpoint]
      set endpoint   [get_property $path endpoint]
      # Port budgets are timed against the divided clocks too, but are no crossings
      if {[get_property $startpoint is_port] || [get_property $endpoint is_port]} continue
      dict incr per_endpoint [get_full_name $endpoint]
      lappend found [get_full_name [get_cells -of_objects $startpoint]] \
        [get_full_name [get_property $path endpoint_clock_pin]]
    }
    if {![llength $paths]} { unmeasured "$launch to $capture: no timing path found" }
    if {[dict size $per_endpoint] && [tcl::mathfunc::max {*}[dict values $per_endpoint]] >= $paths_per_endpoint} {
      unmeasured "$launch to $capture: an endpoint has $paths_per_endpoint paths or more, the pairs may be incomplete"
    }

    foreach {start_cell capture_name} $found {
      set capture_pin  [get_pins $capture_name]
      set capture_cell [get_full_name [get_cells -of_objects $capture_pin]]
      if {![dict exists $sinks $start_cell]} {
        unmeasured "$launch to $capture: launch $start_cell is no register or SRAM of a tree"
        continue
      }
      if {![dict exists $sinks $capture_cell]} {
        # A clock gate's enable is captured on the gate's own clock pin, ahead of
        # its registers, so these paths are listed apart and not judged.
        dict lappend gates [list $launch $capture] \
          [expr {[arrival $capture_pin] - [dict get $sinks $start_cell arrival]}]
        continue
      }
      set divided_cell [expr {$launch eq "core_clk" ? $capture_cell : $start_cell}]
      set key [list [band [dict get $sinks $divided_cell x] [dict get $sinks $divided_cell y]] $launch $capture]
      dict set crossings $key "$start_cell $capture_cell" \
        [expr {[dict get $sinks $capture_cell arrival] - [dict get $sinks $start_cell arrival]}]
    }
  }
}

line [format "Band of a pair: where its divided-clock register is placed against the macro rows (x %.1f to %.1f um,\
  y %.1f to %.1f um) and the section tables (from y %.1f um)" $rows_left $rows_right $rows_bottom $rows_top $tables_bottom]
line [format "%-11s %-12s %-12s %7s %9s %9s %9s %7s %s" band launch capture pairs "min (ps)" "max (ps)" worst limit ""]
set expected {
  north core_clk half_clk    north half_clk    core_clk
  west  core_clk half_clk    west  half_clk    core_clk
  south core_clk quarter_clk south quarter_clk core_clk
}
foreach {band launch capture} $expected {
  if {![dict exists $crossings [list $band $launch $capture]]} {
    unmeasured "$band band, $launch to $capture: no crossing register pair found"
  }
}
set directions {}
foreach divided $divided_clocks { lappend directions core_clk $divided $divided core_clk }
foreach band {north west south east "macro rows"} {
  foreach {launch capture} $directions {
    set key [list $band $launch $capture]
    if {![dict exists $crossings $key]} continue
    set differences [dict values [dict get $crossings $key]]
    set lowest  [tcl::mathfunc::min {*}$differences]
    set highest [tcl::mathfunc::max {*}$differences]
    set worst   [expr {max(abs($lowest), abs($highest))}]
    line [format "%-11s %-12s %-12s %7d %9.1f %9.1f %9.1f %7.1f %s" $band $launch $capture [llength $differences] \
      $lowest $highest $worst $target(inter_tree) [verdict [expr {$worst <= $target(inter_tree)}]]]
  }
}
line "Difference is the capture register's arrival less the launch register's."
line ""

if {[dict size $gates]} {
  line "Crossings that end on a clock gate's enable, not judged against the target:"
  line [format "%-11s %-12s %-12s %7s %9s %9s" "" launch capture paths "min (ps)" "max (ps)"]
  dict for {key differences} $gates {
    lassign $key launch capture
    line [format "%-11s %-12s %-12s %7d %9.1f %9.1f" "" $launch $capture [llength $differences] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  line ""
}

line "$passed passed, $failed failed"
close $report
if {$failed} { exit 1 }
