# =============================================================================
# timing_abstract.tcl    Interface timing abstract of one corner
# =============================================================================
# Every check and output arc refers to the forwarded clock of its interface,
# which the chip top declares as a generated clock on that output. The arcs
# are measured against ideal outside clocks with no uncertainty, so they carry
# the block's derates but no common path credit.

set outside_suffix _outside
set no_path 1e20

# =============================================================================
# Interfaces
# =============================================================================

# Ports of each forwarded clock, the forwarded clock and the divided clock by port
set interface_inputs  {}
set interface_outputs {}
foreach {forwarded spec} $views(forwarded) {
  lassign $spec divided patterns
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in [dict keys $views(forwarded)]} continue
    set related($name) $forwarded
    if {[get_property $port direction] eq "input"} { lappend interface_inputs $port } else { lappend interface_outputs $port }
  }
  set clock_of($forwarded) $divided
}
set forwarded_ports [get_ports [dict keys $views(forwarded)]]

# The forwarded clocks are measured as arrivals of their divided clocks,
# because the timer keeps a generated clock's source latency from its first
# update whatever load follows
delete_generated_clock [get_clocks [dict keys $views(forwarded)]]

# Outside clocks at the divided clocks' periods and phase. A generated clock
# has its period only once the timer has run.
sta::worst_slack_cmd max
foreach divided [lsort -unique [lmap {forwarded spec} $views(forwarded) { lindex $spec 0 }]] {
  set period [get_property [get_clocks $divided] period]
  create_clock -name $divided$outside_suffix -period $period -waveform [list 0 [expr {$period / 2.0}]]
  set period_of($divided) $period
}
set_clock_uncertainty 0 [all_clocks]

foreach port $interface_inputs {
  set_input_delay 0 -clock $clock_of($related([get_full_name $port]))$outside_suffix $port
}
foreach port $interface_outputs {
  set_output_delay 0 -clock $clock_of($related([get_full_name $port]))$outside_suffix $port
}

# A combinational path from an input to an output would need an arc of its own
set through [find_timing_paths -from $interface_inputs -to $interface_outputs -group_path_count 1]
if {[llength $through]} {
  error "timing abstract: combinational path from an interface input to [get_full_name [[lindex $through 0] pin]]"
}

# =============================================================================
# Forwarded clocks at their specified loads
# =============================================================================
# The check and output arcs count from these arrivals, early ones for the
# setup capture and the hold launch, late ones for the others.

proc forwarded_arrivals {port half_period} {
  set pin [sta::get_port_pin $port]
  return [dict create \
    late_rise  [get_property $pin arrival_max_rise] \
    early_rise [get_property $pin arrival_min_rise] \
    late_fall  [expr {[get_property $pin arrival_max_fall] - $half_period}] \
    early_fall [expr {[get_property $pin arrival_min_fall] - $half_period}] \
    late_rise_slew  [get_property $pin slew_max_rise] \
    late_fall_slew  [get_property $pin slew_max_fall] \
    early_rise_slew [get_property $pin slew_min_rise] \
    early_fall_slew [get_property $pin slew_min_fall]]
}

foreach port $forwarded_ports {
  set name [get_full_name $port]
  set half_period [expr {$period_of($clock_of($name)) / 2.0}]
  set specified($name) [forwarded_arrivals $port $half_period]
}

# =============================================================================
# Arcs at each transition and load
# =============================================================================

proc slack_or_none {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > $::no_path} { return "" }
  return $slack
}

foreach transition $views(transitions) load $views(loads) {
  set_input_transition $transition $interface_inputs
  set_load $load [concat $interface_outputs $forwarded_ports]

  foreach port $interface_inputs {
    set name [get_full_name $port]
    set forwarded $related($name)
    set period $period_of($clock_of($forwarded))
    foreach edge {rise fall} {
      set setup_slack [slack_or_none $port slack_max_$edge]
      set hold_slack  [slack_or_none $port slack_min_$edge]
      if {$setup_slack ne ""} {
        lappend setup($name,$edge) [expr {$period + [dict get $specified($forwarded) early_rise] - $setup_slack}]
      }
      if {$hold_slack ne ""} {
        lappend hold($name,$edge) [expr {-$hold_slack - [dict get $specified($forwarded) late_rise]}]
      }
    }
  }

  foreach port $interface_outputs {
    set name [get_full_name $port]
    set forwarded $related($name)
    set period $period_of($clock_of($forwarded))
    foreach edge {rise fall} {
      set setup_slack [slack_or_none $port slack_max_$edge]
      set hold_slack  [slack_or_none $port slack_min_$edge]
      if {$setup_slack ne ""} {
        lappend late($name,$edge) [expr {$period - $setup_slack - [dict get $specified($forwarded) late_rise]}]
        lappend late_slew($name,$edge) [get_property $port slew_max_$edge]
      }
      if {$hold_slack ne ""} {
        lappend early($name,$edge) [expr {$hold_slack - [dict get $specified($forwarded) early_rise]}]
        lappend early_slew($name,$edge) [get_property $port slew_min_$edge]
      }
    }
  }
}

# Forwarded clocks by core_clk transition and load. The transition at core_clk
# moves every latency in the block alike, so the check and output arcs, which
# count from the forwarded clocks, do not depend on it. The timer keeps the
# divided clocks' source latency from its first update, so the forwarded
# clocks take the shift that core_clk's own registers see.
set core_sample [lrange [all_registers -clock core_clk -clock_pins] 0 49]
proc core_arrival {side} {
  set sum 0.0
  foreach pin $::core_sample { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
  return [expr {$sum / [llength $::core_sample]}]
}
set core_late  [core_arrival max]
set core_early [core_arrival min]

foreach transition $views(transitions) {
  set_input_transition $transition [get_ports core_clk]
  set shift(late)  [expr {[core_arrival max] - $core_late}]
  set shift(early) [expr {[core_arrival min] - $core_early}]
  foreach load $views(loads) {
    set_load $load $forwarded_ports
    foreach port $forwarded_ports {
      set name [get_full_name $port]
      set arrivals [forwarded_arrivals $port [expr {$period_of($clock_of($name)) / 2.0}]]
      dict for {key value} $arrivals {
        if {![string match *slew $key]} { set value [expr {$value + $shift([lindex [split $key _] 0])}] }
        lappend clock_arc($name,$key) $value
      }
    }
  }
}
set_input_transition 0 [get_ports core_clk]

# =============================================================================
# Pin capacitance
# =============================================================================
# An input carries the whole capacitance of its net, wire included, so that
# the chip top's driving cell sees its load lumped.

proc net_capacitance {port} {
  set name [get_full_name $port]
  if {![info exists ::port_capacitance($name)]} {
    utl::redirectStringBegin
    report_net -digits 4 $name
    set report [utl::redirectStringEnd]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> ::port_capacitance($name)]} {
      error "timing abstract: no capacitance reported for the net of $name"
    }
  }
  return $::port_capacitance($name)
}

# =============================================================================
# Liberty
# =============================================================================

proc values {numbers} { join [lmap number $numbers { format %.3f $number }] ", " }

proc table {group template numbers} {
  if {[llength $numbers] == 1} { return "$group (scalar) { values (\"[values $numbers]\"); }" }
  return "$group ($template) { values (\"[values $numbers]\"); }"
}

# Rows by core_clk transition, columns by load
proc clock_table {group numbers} {
  set columns [llength $::views(loads)]
  set rows {}
  for {set first 0} {$first < [llength $numbers]} {incr first $columns} {
    lappend rows "\"[values [lrange $numbers $first [expr {$first + $columns - 1}]]]\""
  }
  return "$group (clock_template) { values ([join $rows {, }]); }"
}

# Pin bodies by port name, for one view
proc pin_body {name view} {
  set lines {}
  set port [get_ports $name]
  set direction [get_property $port direction]
  lappend lines "direction : $direction;"
  if {$name eq "core_clk"} { lappend lines "clock : true;" }
  lappend lines "capacitance : [format %.4f [expr {$direction eq "input" ? [net_capacitance $port] : 0.0}]];"

  # Forwarded clock out of core_clk
  if {[info exists ::clock_arc($name,${view}_rise)]} {
    lappend lines "timing () {" "  related_pin : \"core_clk\";" "  timing_type : rising_edge;"
    lappend lines "  [clock_table cell_rise $::clock_arc($name,${view}_rise)]"
    lappend lines "  [clock_table rise_transition $::clock_arc($name,${view}_rise_slew)]"
    lappend lines "  [clock_table cell_fall $::clock_arc($name,${view}_fall)]"
    lappend lines "  [clock_table fall_transition $::clock_arc($name,${view}_fall_slew)]"
    lappend lines "}"
  }

  # Setup and hold against the forwarded clock
  foreach {check type} {setup setup_rising hold hold_rising} {
    if {![info exists ::${check}($name,rise)] || ![info exists ::${check}($name,fall)]} continue
    lappend lines "timing () {" "  related_pin : \"$::related($name)\";" "  timing_type : $type;"
    lappend lines "  [table rise_constraint constraint_template [set ::${check}($name,rise)]]"
    lappend lines "  [table fall_constraint constraint_template [set ::${check}($name,fall)]]"
    lappend lines "}"
  }

  # Clock to output from the forwarded clock
  if {[info exists ::${view}($name,rise)] && [info exists ::${view}($name,fall)]} {
    lappend lines "timing () {" "  related_pin : \"$::related($name)\";" "  timing_type : rising_edge;"
    lappend lines "  [table cell_rise delay_template [set ::${view}($name,rise)]]"
    lappend lines "  [table rise_transition delay_template [set ::${view}_slew($name,rise)]]"
    lappend lines "  [table cell_fall delay_template [set ::${view}($name,fall)]]"
    lappend lines "  [table fall_transition delay_template [set ::${view}_slew($name,fall)]]"
    lappend lines "}"
  }
  return $lines
}

# Kit conditions of the corner
set stream [open [lsearch -inline $kit(libs,$corner) *SEQ_RVT*]]
set kit_text [read $stream]
close $stream
foreach key {nom_process nom_temperature nom_voltage} {
  regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit_text -> condition($key)
}

# Ports by bus
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]

set without_arcs {}
foreach view {late early} {
  set library $synth(top)_${corner}_$view
  set path $views_dir/$library.lib
  set out [open $path w]
  puts $out "/* Timing abstract of $synth(top) at corner $corner, $view view. Written by scripts/timing_abstract.tcl"
  puts $out "   in the views stage from the routed database and the hand-off SDC of mode $views(mode). Read it with"
  puts $out "   read_liberty -corner $corner -[expr {$view eq "late" ? "max" : "min"}], beside the [expr {$view eq "late" ? "early" : "late"}] view. Interface arcs refer to the"
  puts $out "   forwarded clocks fh_clk, axi_aclk and ant_clk; the arcs carry the block's derates. */"
  puts $out "library ($library) {"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  capacitive_load_unit (1, fF);"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  leakage_power_unit : \"1pW\";"
  foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $out "  $key : 50;"
  }
  foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $out "  $key : 10;" }
  foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $out "  $key : 90;" }
  foreach key {nom_process nom_temperature nom_voltage} { puts $out "  $key : $condition($key);" }
  puts $out "  lu_table_template (delay_template) {"
  puts $out "    variable_1 : total_output_net_capacitance;"
  puts $out "    index_1 (\"[values $views(loads)]\");"
  puts $out "  }"
  puts $out "  lu_table_template (clock_template) {"
  puts $out "    variable_1 : input_net_transition;"
  puts $out "    variable_2 : total_output_net_capacitance;"
  puts $out "    index_1 (\"[values $views(transitions)]\");"
  puts $out "    index_2 (\"[values $views(loads)]\");"
  puts $out "  }"
  puts $out "  lu_table_template (constraint_template) {"
  puts $out "    variable_1 : constrained_pin_transition;"
  puts $out "    index_1 (\"[values $views(transitions)]\");"
  puts $out "  }"
  dict for {base indices} $buses {
    if {![llength $indices]} continue
    set from [tcl::mathfunc::max {*}$indices]
    set to [tcl::mathfunc::min {*}$indices]
    puts $out "  type (${base}_bus) { base_type : array; data_type : bit; bit_width : [expr {$from - $to + 1}]; bit_from : $from; bit_to : $to; downto : true; }"
  }
  puts $out "  cell ($synth(top)) {"
  puts $out "    area : [format %.3f $die_area];"
  dict for {base indices} [lsort -stride 2 -index 0 $buses] {
    if {![llength $indices]} {
      set body [pin_body $base $view]
      if {$view eq "late" && ![string match *timing* $body] && [info exists related($base)]} { lappend without_arcs $base }
      puts $out "    pin ($base) {"
      foreach line $body { puts $out "      $line" }
      puts $out "    }"
      continue
    }
    set direction [get_property [get_ports "$base\[[lindex $indices 0]\]"] direction]
    puts $out "    bus ($base) {"
    puts $out "      bus_type : ${base}_bus;"
    puts $out "      direction : $direction;"
    foreach index [lsort -integer -decreasing $indices] {
      set name "$base\[$index\]"
      set body [pin_body $name $view]
      if {$view eq "late" && ![string match *timing* $body] && [info exists related($name)]} { lappend without_arcs $name }
      puts $out "      pin ($name) {"
      foreach line [lrange $body 1 end] { puts $out "        $line" }
      puts $out "      }"
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
  puts "timing abstract: wrote $path"
}

puts "timing abstract: [llength $interface_inputs] interface inputs, [llength $interface_outputs] outputs,\
  [llength $without_arcs] without arcs[expr {[llength $without_arcs] ? ": [join $without_arcs {, }]" : ""}]"
