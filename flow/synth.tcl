# =============================================================================
# synth.tcl              Flat synthesis of fhc with Yosys
# =============================================================================

source flow/settings.tcl
file mkdir $build_dir/kit

# Kit views
# ABC reads plain Liberty only, so the slow-corner views are unpacked under build
set abc_libs {}
foreach library $kit(libs,ss) {
  set name [file tail $library]
  if {[string match fakeram* $name]} continue
  if {![regexp {_(R|L)VT_} $name -> flavour] || $flavour ni $synth(flavours)} continue
  set plain $build_dir/kit/[file rootname [file rootname $name]].lib
  if {![file exists $plain]} {
    if {[file extension $library] eq ".gz"} {
      exec gzip -dc $library > $plain
    } else {
      file copy -force $library $plain
    }
  }
  lappend abc_libs $plain
}
set flop_lib [lsearch -inline $abc_libs *SEQ_RVT*]

foreach library $kit(libs,ss) {
  yosys read_liberty -lib -ignore_miss_func $library
}

# RTL
set rtl_files [split [string trim $::env(RTL_FILES)]]
yosys read_slang --top $synth(top) -G LANES=$synth(lanes) --threads $thread_count {*}$rtl_files
yosys hierarchy -check -top $synth(top)

# Assertions stay in simulation
yosys chformal -remove

# Register arrays
# Arrays become flops word by word, named NAME[E][B] as in the RTL, before
# the memory passes can move read address flops behind the read mux, widen
# words or drop constant bits and renumber the rest.
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map

# Generic synthesis down to single-bit cells
# State machines keep their RTL encoding, and equal flops are not merged
# while marked keep, so that every flop keeps an RTL name.
yosys setattr -set keep 1 t:$*dff*
yosys synth -top $synth(top) -flatten -nofsm -noabc -run :fine
yosys synth -top $synth(top) -noabc -run fine:check
yosys setattr -unset keep
yosys opt_clean -purge

# Clock gates
# Gating works on single-bit flops, so that a wide register with one enable
# gets its gate. Yosys leaves the test enable open; every gate's SE joins
# scan_en, so shift mode clocks every register behind a gate.
yosys clockgate -pos $synth(clock_gate) ENA:CLK:GCLK -min_net_size $synth(gate_min_bits)
yosys tee -q -o $build_dir/1_clock_gates.list select -list t:$synth(clock_gate)
set list_file [open $build_dir/1_clock_gates.list]
set clock_gates [split [string trim [read $list_file]] \n]
close $list_file
yosys cd $synth(top)
foreach gate $clock_gates {
  if {$gate eq ""} continue
  yosys connect -port [lindex [split $gate /] end] SE $synth(test_enable)
}
yosys cd

# Synchronous resets
# Each reset is mapped as its own gate in front of the flop, where ABC cannot
# fold it into the next-state logic. A folded reset can leave a flop unknown
# through reset in four-state gate simulation, such as a counter bit whose
# next state becomes Q AND NOT Q, which silicon clears.
yosys dfflegalize -cell {$_DFF_P_} x -cell {$_SDFF_PP?_} x -cell {$_SDFFE_PP?P_} x -cell {$_SDFFCE_PP?P_} x
yosys techmap -map flow/reset_gates.v
yosys simplemap
yosys opt_clean

# Register names
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Technology mapping
set dont_use {}
foreach pattern $synth(dont_use) { lappend dont_use -dont_use $pattern }
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt -undriven -purge

set liberty_args {}
foreach library $abc_libs { lappend liberty_args -liberty $library }
yosys abc {*}$liberty_args {*}$dont_use -D $synth(period_ps)
yosys opt_clean -purge

# Netlist clean-up
yosys setundef -zero
yosys hilomap -singleton -locell {*}$synth(tie_low) -hicell {*}$synth(tie_high)
yosys splitnets
yosys insbuf -buf {*}$synth(buffer)
yosys opt_clean -purge
yosys check -assert

# Reports
set stat_args {}
foreach library $kit(libs,ss) { lappend stat_args -liberty $library }
yosys tee -q -o $build_dir/1_synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Cell count, area and SLVT share; more than 25% SLVT stops the flow
set stat_file [open $build_dir/1_synth_stat.txt]
set stat [read $stat_file]
close $stat_file
regexp {(\d+)\s+\S+\s+cells\n} $stat -> cell_count
regexp {Chip area for module '\\fhc': ([0-9.]+)} $stat -> area
set slvt_count 0
set macro_area 0.0
foreach {line count cell_area name} [regexp -all -inline -line {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_SL|fakeram\S*)$} $stat] {
  if {[string match fakeram* $name]} {
    set macro_area [expr {$macro_area + $cell_area}]
  } else {
    incr slvt_count $count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set report [open $build_dir/1_synth.rpt w]
puts $report [format "%-16s %10d" LANES $synth(lanes)]
puts $report [format "%-16s %10d" cells $cell_count]
puts $report [format "%-16s %10.1f um2" area $area]
puts $report [format "%-16s %10.1f um2" "standard cells" [expr {$area - $macro_area}]]
puts $report [format "%-16s %10d (%.2f%%)" "SLVT cells" $slvt_count $slvt_share]
close $report
if {$slvt_share >= 25.0} { error "SLVT cells are [format %.1f $slvt_share]% of the netlist" }
