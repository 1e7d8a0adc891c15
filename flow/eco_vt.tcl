# =============================================================================
# eco_vt.tcl             Threshold-voltage pass on the routed database
# =============================================================================
# The last misses of the ECO passes are mended by threshold-voltage swaps
# alone. A swap keeps the cell's footprint and pins, so every wire stays and
# the parasitics extracted once serve every session. Setup at SS and slew
# take faster cells, hold takes slower ones, and a swap for hold is made only
# on a cell whose paths keep vt(hold_setup_room) of setup slack at SS. The
# last sessions time every mode and corner again for the report.

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $thread_count

set input   8_eco2.odb
set output  8_eco3.odb
set work    $build_dir/8_eco3_work.odb
set spef    $build_dir/8_eco3.spef
set report  $build_dir/8_eco3.rpt
set swaps   $build_dir/8_eco3_swaps.tcl
set setup_slack $build_dir/8_eco3_setup_slack.tcl

proc report_text {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc run_part {part mode corner} {
  set ::env(VT_PART) $part
  set ::env(VT_MODE) $mode
  set ::env(VT_CORNER) $corner
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  unset ::env(VT_PART) ::env(VT_MODE) ::env(VT_CORNER)
}

proc load_work {mode corner} {
  load_checkpoint $::work $corner
  read_spef $::spef
  set ::clock_tree_built 1
  read_constraints [dict get $::finish(modes) $mode]
  foreach port $::clock_tree(free_ports) { unset_case_analysis [get_ports $port] }
  set_propagated_clock [all_clocks]
}

# Next flavour of the same cell, faster (up) or slower (down)
proc flavour {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} { return "" }
  set ladder {R L SL}
  set index [expr {[lsearch -exact $ladder $flavour] + ($direction eq "up" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $ladder]} { return "" }
  return $base[lindex $ladder $index]
}

proc swapped {} {
  if {![file exists $::swaps]} { return {} }
  set file [open $::swaps]
  set list [read $file]
  close $file
  return $list
}

proc record_swap {inst from to why} {
  set file [open $::swaps a]
  puts $file [list $inst $from $to]
  close $file
  report_text [format "%-6s %s %s -> %s" $why $inst $from $to]
}

proc swap {inst to} {
  if {![replace_cell $inst $to]} { error "threshold-voltage pass: $inst not swapped to $to" }
}

# Cells of a path's data part, from the launch register's output on, with
# the delay that each adds; the launch register counts from its clock pin
proc data_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin -quiet]
    if {$cell eq ""} { set previous $arrival; continue }
    set name [get_full_name $cell]
    if {$previous eq ""} {
      set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK" -quiet]
      set previous [expr {[llength $clock] ? [get_property [lindex $clock 0] arrival_max_rise] : $arrival}]
    }
    if {[get_property $pin direction] eq "output"} {
      dict set cells $name [list [get_property $cell ref_name] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

# Worst setup slack at SS of the given cells' outputs, written by the setup
# session for the hold sessions
proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Slew violators against the limit less a margin (ps), from the timer's report
proc slew_violators {margin} {
  set limit [expr {$::eco(slew_limit) - $margin}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::eco(slew_limit) [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

if {[info exists ::env(VT_PART)]} {
  set mode   $::env(VT_MODE)
  set corner $::env(VT_CORNER)
  switch $::env(VT_PART) {
    extract {
      # Extraction rewrites the wires and drops the router's patches, so the
      # database is written before it
      load_checkpoint $build_dir/$input $corner
      write_db $work
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $finish(rc_rules)
      write_spef $spef
    }
    setup {
      load_work $mode $corner
      set tried {}
      for {set round 0} {$round < $vt(rounds)} {incr round} {
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] >= $vt(setup_margin)} break
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set best ""
        set best_delay -1
        dict for {cell spec} [data_cells $path] {
          lassign $spec master delay
          if {[flavour $master up] eq "" || $cell in $tried} continue
          if {$delay > $best_delay} { set best $cell; set best_delay $delay }
        }
        if {$best eq ""} { report_text "setup  left: $endpoint [format %.1f $slack] ps, no faster cell"; break }
        lappend tried $best
        set from [get_property [get_cells $best] ref_name]
        swap $best [flavour $from up]
        record_swap $best $from [flavour $from up] setup
      }
      write_db $work
    }
    slew {
      load_work $mode $corner
      foreach pin [slew_violators 0.0] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { report_text "slew   left: $pin, no driving cell"; continue }
        set cell [get_full_name [get_cells -of_objects $driver]]
        set from [get_property [get_cells $cell] ref_name]
        set to [flavour $from up]
        if {$to eq ""} { report_text "slew   left: $pin, $cell has no faster flavour"; continue }
        swap $cell $to
        record_swap $cell $from $to slew
      }
      write_db $work
    }
    hold_candidates {
      load_work $mode $corner
      set cells {}
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $vt(hold_margin)] {
        dict for {cell spec} [data_cells $path] { dict set cells $cell 1 }
      }
      set file [open $setup_slack w]
      puts $file [dict keys $cells]
      close $file
    }
    setup_slack {
      load_work $mode $corner
      set file [open $setup_slack]
      set cells [read $file]
      close $file
      set file [open $setup_slack w]
      foreach cell $cells { puts $file [list $cell [cell_setup_slack $cell]] }
      close $file
    }
    hold {
      load_work $mode $corner
      set room [dict create]
      set file [open $setup_slack]
      foreach line [split [string trim [read $file]] \n] { if {[llength $line] == 2} { dict set room {*}$line } }
      close $file
      set tried {}
      for {set round 0} {$round < $vt(rounds)} {incr round} {
        set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] >= $vt(hold_margin)} break
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set best ""
        foreach cell [lreverse [dict keys [data_cells $path]]] {
          set master [get_property [get_cells $cell] ref_name]
          if {[flavour $master down] eq "" || $cell in $tried} continue
          if {![dict exists $room $cell] || [dict get $room $cell] < $vt(hold_setup_room)} continue
          set best $cell
          break
        }
        if {$best eq ""} { report_text "hold   left: $endpoint [format %.1f $slack] ps in $mode, no slower cell with setup room"; break }
        lappend tried $best
        set from [get_property [get_cells $best] ref_name]
        swap $best [flavour $from down]
        record_swap $best $from [flavour $from down] hold
      }
      write_db $work
    }
    check {
      load_work $mode $corner
      report_text [format "check  %-5s %-2s setup %8.1f  hold %8.1f  slew pins %d" $mode $corner \
        [worst_slack -max] [worst_slack -min] [llength [slew_violators 0.0]]]
    }
  }
  exit
}

file delete $report $swaps $work $spef
run_part extract func ss
run_part check func ss
run_part check func ff
run_part check shift ff
run_part setup func ss
run_part slew func ss
run_part slew func ff
foreach mode {func shift} {
  run_part hold_candidates $mode ff
  run_part setup_slack func ss
  run_part hold $mode ff
}
run_part check func ss
run_part check func ff
run_part check shift ff
file copy -force $work $build_dir/$output
