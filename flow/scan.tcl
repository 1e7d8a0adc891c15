# =============================================================================
# scan.tcl               Scan flop swap by database edit
# =============================================================================
# The kit's scan_replace fails on ASAP7, so each plain flop is replaced here by
# the SDFH of its drive and threshold, under its own name. SE joins scan_en.
# The reset synchronizers' DFFASRHQN cells have no scan twin and stay.
# The chains are not stitched yet: SI takes the flop's own D net, so no pin
# floats and each flop loads the same data in both modes.

source flow/settings.tcl
set_thread_count $thread_count

foreach library $kit(libs,ss) { read_liberty $library }
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan(enable_port)] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} $master_name -> flop flavour]} continue
  set name [$inst getName]
  if {![dict exists $scan(swap) $flop]} { error "no scan flop for $master_name ($name)" }
  set scan_master [$db findMaster [dict get $scan(swap) $flop]_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

# =============================================================================
# Scan enable tree
# =============================================================================
# scan_en reaches every scan flop and clock gate. A two-level buffer tree, its
# leaves grouped by instance name so that each serves one unit, keeps every net
# small; the placer then puts each buffer among its loads.

proc buffer_loads {loads source prefix} {
  set buffers {}
  set master [[ord::get_db] findMaster $::scan(enable_buffer)]
  set block  [ord::get_db_block]
  for {set first 0} {$first < [llength $loads]} {incr first $::scan(enable_fanout)} {
    set index  [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net    [odb::dbNet_create $block ${prefix}_net_$index]
    foreach iterm [lrange $loads $first [expr {$first + $::scan(enable_fanout) - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

set enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} { lappend enable_loads [list [[$iterm getInst] getName] $iterm] }
}
set enable_loads [lmap load [lsort -index 0 $enable_loads] { lindex $load 1 }]
set leaf_inputs [buffer_loads $enable_loads $scan_enable scan_enable_leaf]
set branch_inputs [buffer_loads $leaf_inputs $scan_enable scan_enable_branch]

global_connect

set report [open $build_dir/4_scan.rpt w]
puts $report [format "%-24s %8d" "scan flops" $swapped]
puts $report [format "%-24s %8d" "scan enable buffers" [expr {[llength $leaf_inputs] + [llength $branch_inputs]}]]
puts $report [format "%-24s %8s" "chains" unstitched]
close $report
puts "scan: $swapped flops swapped"

write_db $build_dir/4_scan.odb
