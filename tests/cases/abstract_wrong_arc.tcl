# =============================================================================
# abstract_wrong_arc.tcl Timing abstract with two planted wrong arcs
# =============================================================================
# tclsh tests/cases/abstract_wrong_arc.tcl VIEWS PLANTED
# Copies the Liberty views of VIEWS into PLANTED, makes the functional slow
# corner's hold arc of ant_ul_valid 30 ps too lenient in its early view, and
# the scan shift typical corner's setup arc of scan_in[3] 30 ps too strict in
# its late view. scripts/abstract_check.tcl must fail on PLANTED, on those two
# arcs alone.

lassign $argv views_dir planted_dir
file mkdir $planted_dir
foreach library [glob $views_dir/fhc_*_late.lib $views_dir/fhc_*_early.lib] {
  file copy -force $library $planted_dir
}

# Adds SHIFT ps to every value of the rise constraint of PIN's arc of TYPE
proc plant {path pin type shift} {
  set stream [open $path]
  set text [read $stream]
  close $stream

  set pin_start [string first "pin ($pin)" $text]
  set arc_start [string first "timing_type : $type;" $text $pin_start]
  if {$pin_start < 0 || $arc_start < 0} { error "no $type arc of $pin in $path" }
  if {![regexp -start $arc_start -indices {rise_constraint \(\S+\) \{ values \(([^;]+)\); \}} $text -> range]} {
    error "no rise constraint in the $type arc of $pin in $path"
  }
  lassign $range first last
  set values [string range $text $first $last]
  set planted ""
  set rest $values
  while {[regexp -indices {\-?[0-9]+\.[0-9]+} $rest match]} {
    lassign $match from to
    append planted [string range $rest 0 [expr {$from - 1}]] [format %.3f [expr {[string range $rest $from $to] + $shift}]]
    set rest [string range $rest [expr {$to + 1}] end]
  }
  append planted $rest
  set text [string replace $text $first $last $planted]

  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "$pin $type rise in $path: $values -> $planted"
}

plant $planted_dir/fhc_func_ss_early.lib ant_ul_valid hold_rising -30.0
plant $planted_dir/fhc_shift_tt_late.lib {scan_in[3]} setup_rising 30.0
