# =============================================================================
# timing_abstract.tcl    Interface timing abstract of one mode and corner
# =============================================================================
# Sourced by flow/views.tcl in a session of one corner ($corner) with the
# routed database, the SPEF and the hand-off SDC of one mode ($abstract_mode)
# read without driving cells and port delays.
#
# In the functional mode every check and output arc refers to the forwarded
# clock of its interface, which the chip top declares as a generated clock on
# that output, and the forwarded clocks have arcs from core_clk. In scan shift
# every register runs on scan_clk: every data port and scan port refers to
# scan_clk, and the forwarded clocks carry scan_clk through the root muxes.
# The arcs are measured against ideal outside clocks with no uncertainty, so
# they carry the block's derates but no common path credit.

set outside_suffix _outside
set no_path 1e20
set shift_clock $views(shift_clock)
if {[llength $views(transitions)] != [llength $views(loads)]} {
  error "timing abstract: the tables pair each transition with a load, and the lists differ in length"
}

# =============================================================================
# Interfaces
# =============================================================================

# Ports of each interface, the pin that each refers to, and the clock that
# each forwarded clock carries in this mode
set interface_inputs  {}
set interface_outputs {}
proc add_interface_port {port related_pin} {
  set name [get_full_name $port]
  set ::related($name) $related_pin
  if {[get_property $port direction] eq "input"} { lappend ::interface_inputs $port } else { lappend ::interface_outputs $port }
}
foreach {forwarded spec} $views(forwarded) {
  lassign $spec divided patterns
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] in [dict keys $views(forwarded)]} continue
    add_interface_port $port [expr {$abstract_mode eq "func" ? $forwarded : $shift_clock}]
  }
  set carried($forwarded) [expr {$abstract_mode eq "func" ? $divided : $shift_clock}]
}
if {$abstract_mode eq "shift"} {
  foreach port [get_ports $views(shift_ports)] { add_interface_port $port $shift_clock }
}
set forwarded_ports [get_ports [dict keys $views(forwarded)]]

# The forwarded clocks are measured as arrivals of the clocks that they carry,
# because the timer keeps a generated clock's source latency from its first
# update whatever load follows
delete_generated_clock [get_clocks [dict keys $views(forwarded)]]

# Outside clocks at the periods and phase of the clocks that the ports refer
# to. A generated clock has its period only once the timer has run.
sta::worst_slack_cmd max
foreach clock [lsort -unique [dict values [array get carried]]] {
  set period [get_property [get_clocks $clock] period]
  create_clock -name $clock$outside_suffix -period $period -waveform [list 0 [expr {$period / 2.0}]]
  set period_of($clock) $period
}
set_clock_uncertainty 0 [all_clocks]

# The clock that a port's outside clock stands for
proc reference_clock {name} {
  set pin $::related($name)
  return [expr {[info exists ::carried($pin)] ? $::carried($pin) : $pin}]
}

foreach port $interface_inputs {
  set_input_delay 0 -clock [reference_clock [get_full_name $port]]$outside_suffix $port
}
foreach port $interface_outputs {
  set_output_delay 0 -clock [reference_clock [get_full_name $port]]$outside_suffix $port
}

# A combinational path from an input to an output would need an arc of its own
set through [find_timing_paths -from $interface_inputs -to $interface_outputs -group_path_count 1]
if {[llength $through]} {
  error "timing abstract: combinational path from an interface input to [get_full_name [[lindex $through 0] pin]]"
}

# =============================================================================
# Forwarded clocks at their specified loads
# =============================================================================
# In the functional mode the check and output arcs count from these arrivals,
# early ones for the setup capture and the hold launch, late ones for the
# others. In scan shift they count from the edge at scan_clk, at time 0.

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
  set specified($name) [forwarded_arrivals $port [expr {$period_of($carried($name)) / 2.0}]]
}

# Arrival of the related pin's edge that a check or an output arc counts from
proc related_edge {name side} {
  set pin $::related($name)
  if {![info exists ::specified($pin)]} { return 0.0 }
  return [dict get $::specified($pin) ${side}_rise]
}

# =============================================================================
# Arcs at each transition and load
# =============================================================================
# Functional mode: one row by input transition and output load. Scan shift:
# a row for each transition at scan_clk, since the arcs count from its edge at
# the port; the forwarded clocks' arcs are taken in the same rows.

proc slack_or_none {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > $::no_path} { return "" }
  return $slack
}

proc measure_ports {} {
  foreach port $::interface_inputs {
    set name [get_full_name $port]
    set period $::period_of([reference_clock $name])
    foreach edge {rise fall} {
      set setup_slack [slack_or_none $port slack_max_$edge]
      set hold_slack  [slack_or_none $port slack_min_$edge]
      if {$setup_slack ne ""} {
        lappend ::setup($name,$edge) [expr {$period + [related_edge $name early] - $setup_slack}]
      }
      if {$hold_slack ne ""} {
        lappend ::hold($name,$edge) [expr {-$hold_slack - [related_edge $name late]}]
      }
    }
  }
  foreach port $::interface_outputs {
    set name [get_full_name $port]
    set period $::period_of([reference_clock $name])
    foreach edge {rise fall} {
      set setup_slack [slack_or_none $port slack_max_$edge]
      set hold_slack  [slack_or_none $port slack_min_$edge]
      if {$setup_slack ne ""} {
        lappend ::late($name,$edge) [expr {$period - $setup_slack - [related_edge $name late]}]
        lappend ::late_slew($name,$edge) [get_property $port slew_max_$edge]
      }
      if {$hold_slack ne ""} {
        lappend ::early($name,$edge) [expr {$hold_slack - [related_edge $name early]}]
        lappend ::early_slew($name,$edge) [get_property $port slew_min_$edge]
      }
    }
  }
}

proc measure_forwarded {shift} {
  foreach port $::forwarded_ports {
    set name [get_full_name $port]
    set arrivals [forwarded_arrivals $port [expr {$::period_of($::carried($name)) / 2.0}]]
    dict for {key value} $arrivals {
      if {![string match *slew $key]} { set value [expr {$value + [dict get $shift [lindex [split $key _] 0]]}] }
      lappend ::clock_arc($name,$key) $value
    }
  }
}

if {$abstract_mode eq "func"} {
  foreach transition $views(transitions) load $views(loads) {
    set_input_transition $transition $interface_inputs
    set_load $load [concat $interface_outputs $forwarded_ports]
    measure_ports
  }

  # Forwarded clocks by core_clk transition and load. The transition at
  # core_clk moves every latency in the block alike, so the check and output
  # arcs, which count from the forwarded clocks, do not depend on it. The timer
  # keeps the divided clocks' source latency from its first update, so the
  # forwarded clocks take the shift that core_clk's own registers see.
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
    set shift [dict create late [expr {[core_arrival max] - $core_late}] early [expr {[core_arrival min] - $core_early}]]
    foreach load $views(loads) {
      set_load $load $forwarded_ports
      measure_forwarded $shift
    }
  }
  set_input_transition 0 [get_ports core_clk]
  set clock_pin core_clk
} else {
  foreach clock_transition $views(transitions) {
    set_input_transition $clock_transition [get_ports $shift_clock]
    foreach transition $views(transitions) load $views(loads) {
      set_input_transition $transition $interface_inputs
      set_load $load [concat $interface_outputs $forwarded_ports]
      measure_ports
      measure_forwarded {late 0.0 early 0.0}
    }
  }
  set_input_transition 0 [get_ports $shift_clock]
  set clock_pin $shift_clock
}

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
# Leakage
# =============================================================================
# The block's leakage at the corner, SRAMs included from their typical-only
# views. Leakage needs no activity; the block's switching power depends on the
# workload and is not in the abstract.

utl::redirectStringBegin
report_power -digits 6
set power_report [utl::redirectStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_report -> leakage_watt] ||
    ![string is double -strict $leakage_watt]} {
  error "timing abstract: no total leakage in the power report"
}

# =============================================================================
# Liberty
# =============================================================================

proc values {numbers} { join [lmap number $numbers { format %.3f $number }] ", " }

proc table {group template numbers} {
  if {[llength $numbers] == 1} { return "$group (scalar) { values (\"[values $numbers]\"); }" }
  return "$group ($template) { values (\"[values $numbers]\"); }"
}

# Rows by the first variable, columns by the second; every table has as many
# loads as transitions
proc table_2d {group template numbers} {
  set columns [llength $::views(loads)]
  set rows {}
  for {set first 0} {$first < [llength $numbers]} {incr first $columns} {
    lappend rows "\"[values [lrange $numbers $first [expr {$first + $columns - 1}]]]\""
  }
  return "$group ($template) { values ([join $rows {, }]); }"
}

# Why a port without arcs has none, in this mode
proc reason_without_arcs {name} {
  global abstract_mode views
  if {[string match *_rst_n $name]} {
    return "asynchronous reset: its assertion reaches every reset synchronizer within one core_clk period and its release is synchronized inside the block; both are timed in the block"
  }
  if {$name eq "scan_mode"} { return "held constant in mode $abstract_mode" }
  if {$name eq "scan_en"} { return "held constant in mode $abstract_mode as sign-off holds it; no capture mode is signed off, so its switching is not timed" }
  if {$name eq "scan_clk" || $name eq "core_clk"} { return "clock with no register in mode $abstract_mode" }
  if {[string match scan_* $name] && $abstract_mode eq "func"} { return "scan port: timed against scan_clk in the scan shift abstract" }
  return "no path in mode $abstract_mode"
}

# Pin bodies by port name, for one view
proc pin_body {name view} {
  global abstract_mode clock_pin
  set lines {}
  set port [get_ports $name]
  set direction [get_property $port direction]
  lappend lines "direction : $direction;"
  if {$name in {core_clk scan_clk}} { lappend lines "clock : true;" }
  lappend lines "capacitance : [format %.4f [expr {$direction eq "input" ? [net_capacitance $port] : 0.0}]];"
  set template [expr {$abstract_mode eq "func" ? "constraint_template" : "constraint_template_2d"}]

  # Forwarded clock out of the mode's clock
  if {[info exists ::clock_arc($name,${view}_rise)]} {
    lappend lines "timing () {" "  related_pin : \"$clock_pin\";"
    if {$abstract_mode eq "func"} {
      lappend lines "  timing_type : rising_edge;"
    } else {
      lappend lines "  timing_type : combinational;" "  timing_sense : positive_unate;"
    }
    lappend lines "  [table_2d cell_rise clock_template $::clock_arc($name,${view}_rise)]"
    lappend lines "  [table_2d rise_transition clock_template $::clock_arc($name,${view}_rise_slew)]"
    lappend lines "  [table_2d cell_fall clock_template $::clock_arc($name,${view}_fall)]"
    lappend lines "  [table_2d fall_transition clock_template $::clock_arc($name,${view}_fall_slew)]"
    lappend lines "}"
  }

  # Setup and hold against the related pin
  foreach {check type} {setup setup_rising hold hold_rising} {
    if {![info exists ::${check}($name,rise)] || ![info exists ::${check}($name,fall)]} continue
    lappend lines "timing () {" "  related_pin : \"$::related($name)\";" "  timing_type : $type;"
    if {$abstract_mode eq "func"} {
      lappend lines "  [table rise_constraint $template [set ::${check}($name,rise)]]"
      lappend lines "  [table fall_constraint $template [set ::${check}($name,fall)]]"
    } else {
      lappend lines "  [table_2d rise_constraint $template [set ::${check}($name,rise)]]"
      lappend lines "  [table_2d fall_constraint $template [set ::${check}($name,fall)]]"
    }
    lappend lines "}"
  }

  # Clock to output from the related pin
  if {[info exists ::${view}($name,rise)] && [info exists ::${view}($name,fall)]} {
    lappend lines "timing () {" "  related_pin : \"$::related($name)\";" "  timing_type : rising_edge;"
    foreach {group values} [list cell_rise $view rise_transition ${view}_slew cell_fall $view fall_transition ${view}_slew] {
      set edge [expr {[string match *rise* $group] ? "rise" : "fall"}]
      set numbers [set ::${values}($name,$edge)]
      if {$abstract_mode eq "func"} {
        lappend lines "  [table $group delay_template $numbers]"
      } else {
        lappend lines "  [table_2d $group clock_template $numbers]"
      }
    }
    lappend lines "}"
  }

  if {"timing () \{" ni $lines} {
    lappend lines "/* No arc: [reason_without_arcs $name] */"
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

set mode_text [expr {$abstract_mode eq "func" ? \
  "Interface arcs refer to the\n   forwarded clocks fh_clk, axi_aclk and ant_clk, which have arcs from core_clk" : \
  "Every register runs on scan_clk:\n   interface and scan arcs refer to scan_clk, and the forwarded clocks carry it"}]

set without_arcs {}
foreach view {late early} {
  set library $synth(top)_${abstract_mode}_${corner}_$view
  set path $views_dir/$library.lib
  set out [open $path w]
  puts $out "/* Timing abstract of $synth(top) in mode $abstract_mode at corner $corner, $view view. Written by"
  puts $out "   scripts/timing_abstract.tcl in the views stage from the routed database and the hand-off SDC of"
  puts $out "   mode $abstract_mode. Read it with read_liberty -corner $corner -[expr {$view eq "late" ? "max" : "min"}], beside the [expr {$view eq "late" ? "early" : "late"}] view. $mode_text;"
  puts $out "   the arcs carry the block's derates. Leakage includes the SRAMs' typical-only views (an estimate);"
  puts $out "   the abstract carries no switching power. */"
  puts $out "library ($library) {"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  capacitive_load_unit (1, fF);"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  leakage_power_unit : \"1nW\";"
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
  puts $out "  lu_table_template (constraint_template_2d) {"
  puts $out "    variable_1 : related_pin_transition;"
  puts $out "    variable_2 : constrained_pin_transition;"
  puts $out "    index_1 (\"[values $views(transitions)]\");"
  puts $out "    index_2 (\"[values $views(transitions)]\");"
  puts $out "  }"
  dict for {base indices} $buses {
    if {![llength $indices]} continue
    set from [tcl::mathfunc::max {*}$indices]
    set to [tcl::mathfunc::min {*}$indices]
    puts $out "  type (${base}_bus) { base_type : array; data_type : bit; bit_width : [expr {$from - $to + 1}]; bit_from : $from; bit_to : $to; downto : true; }"
  }
  puts $out "  cell ($synth(top)) {"
  puts $out "    area : [format %.3f $die_area];"
  puts $out "    cell_leakage_power : [format %.3f [expr {$leakage_watt * 1e9}]];"
  dict for {base indices} [lsort -stride 2 -index 0 $buses] {
    if {![llength $indices]} {
      set body [pin_body $base $view]
      if {$view eq "late" && "timing () \{" ni $body && [info exists related($base)]} { lappend without_arcs $base }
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
      if {$view eq "late" && "timing () \{" ni $body && [info exists related($name)]} { lappend without_arcs $name }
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

puts "timing abstract: mode $abstract_mode, corner $corner: [llength $interface_inputs] interface inputs,\
  [llength $interface_outputs] outputs, [llength $without_arcs] without arcs[expr {[llength $without_arcs] ? ": [join [lrange $without_arcs 0 19] {, }]" : ""}][expr {[llength $without_arcs] > 20 ? " and more" : ""}],\
  leakage [format %.3f [expr {$leakage_watt * 1e3}]] mW"
