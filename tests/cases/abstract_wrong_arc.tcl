# =============================================================================
# abstract_wrong_arc.tcl Timing abstract with one planted wrong arc
# =============================================================================
# tclsh tests/cases/abstract_wrong_arc.tcl VIEWS PLANTED
# Copies the Liberty views of VIEWS into PLANTED and makes the slow corner's
# hold arc of ant_ul_valid 30 ps too lenient in its early view.
# scripts/abstract_check.tcl must fail on PLANTED, on that port alone.

lassign $argv views_dir planted_dir
file mkdir $planted_dir
foreach library [glob $views_dir/fhc_*_late.lib $views_dir/fhc_*_early.lib] {
  file copy -force $library $planted_dir
}

set path $planted_dir/fhc_ss_early.lib
set stream [open $path]
set text [read $stream]
close $stream

set pin_start [string first "pin (ant_ul_valid)" $text]
set hold_start [string first "timing_type : hold_rising;" $text $pin_start]
if {$pin_start < 0 || $hold_start < 0} { error "no hold arc of ant_ul_valid in $path" }
regexp -start $hold_start -indices {rise_constraint \(\S+\) \{ values \("([^"]+)"\)} $text -> range
lassign $range first last
set values [string range $text $first $last]
set lenient [join [lmap value [split $values ,] { format %.3f [expr {[string trim $value] - 30.0}] }] ", "]
set text [string replace $text $first $last $lenient]

set stream [open $path w]
puts -nonewline $stream $text
close $stream
puts "ant_ul_valid hold rise in $path: $values -> $lenient"
