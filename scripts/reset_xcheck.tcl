# =============================================================================
# reset_xcheck.tcl       Four-state reset simulation of a gate netlist
# =============================================================================

proc fail {message} {
  puts "RESET XCHECK FAIL: $message"
  exit 1
}

proc regexp_quote {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}

# Hierarchical reference to a netlist name, escaped where Verilog needs it
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# =============================================================================
# Arguments
# =============================================================================

set out_dir   build/xsim
set case_file ""
set netlist   ""

while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -out    { set argv [lassign $argv out_dir] }
    -case   { set argv [lassign $argv case_file] }
    default { set netlist $word }
  }
}

if {$netlist eq ""} {
  fail "usage: tclsh scripts/reset_xcheck.tcl ?-out DIR? ?-case FILE? NETLIST"
}

# Paths are taken from the caller, the bench and models from the checkout
set netlist [file normalize $netlist]
set out_dir [file normalize $out_dir]
if {$case_file ne ""} {
  set case_file [file normalize $case_file]
}
cd [file dirname [file dirname [file normalize [info script]]]]

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not on PATH"
  }
}
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
foreach path [list $netlist tb/reset_xcheck_tb.sv] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

file mkdir $out_dir $out_dir/models
set channel [open $netlist]
set text [read $channel]
close $channel

# =============================================================================
# Planted faults
# =============================================================================
# A case file holds one edit a line:
#   deposit none                     run once without the divider deposit
#   tie INSTANCE PIN VALUE           drive one cell pin with a constant
#   swap PIN INSTANCE INSTANCE       exchange the nets on one pin of two cells

proc instance_range {text instance} {
  set pattern "^\[ \t\]*\\S+\[ \t\]+\\\\?[regexp_quote $instance]\\s*\\("
  if {![regexp -line -indices $pattern $text match]} {
    fail "instance $instance not found in the netlist"
  }
  set start [lindex $match 0]
  set end [string first ");" $text $start]
  return [list $start [expr {$end + 1}]]
}

proc pin_net {text instance pin} {
  lassign [instance_range $text $instance] start end
  set block [string range $text $start $end]
  if {![regexp "\\.$pin\\s*\\((\[^()\]*)\\)" $block -> net]} {
    fail "instance $instance has no pin $pin"
  }

  # An escaped name ends at white space
  set net [string trim $net]
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  return $net
}

proc set_pin {text instance pin net} {
  lassign [instance_range $text $instance] start end
  set block [string range $text $start $end]
  set net [string map {\\ \\\\ & \\&} $net]
  if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $block ".$pin\($net\)" block]} {
    fail "instance $instance has no pin $pin"
  }
  return [string replace $text $start $end $block]
}

set deposits {0 1 2 3}

if {$case_file ne ""} {
  set channel [open $case_file]
  set lines [split [read $channel] "\n"]
  close $channel

  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      deposit {
        set deposits [lindex $words 1]
      }
      tie {
        lassign $words - instance pin value
        set text [set_pin $text $instance $pin "1'b$value"]
      }
      swap {
        lassign $words - pin first second
        set first_net  [pin_net $text $first $pin]
        set second_net [pin_net $text $second $pin]
        set text [set_pin $text $first $pin $second_net]
        set text [set_pin $text $second $pin $first_net]
      }
      default {
        fail "unknown edit in $case_file: $line"
      }
    }
    puts "case [file tail $case_file]: $line"
  }

  set netlist $out_dir/netlist.v
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
}

# =============================================================================
# Cell models
# =============================================================================
# The kit ships RVT models only, so each other threshold flavour gets a copy
# with its cell names renamed. The UDPs are guarded, so they load once.

set kit_models [lsort [glob -nocomplain $env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]]
lappend kit_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
if {[llength $kit_models] < 5} {
  fail "ASAP7 cell models not found under $env(FLOW_HOME)/platforms/asap7/verilog/stdcell"
}

set flavours [lsort -unique [regexp -all -inline -line {_ASAP7_75t_[A-Z]+(?=[ \t]+\S)} $text]]
set models $kit_models

foreach flavour $flavours {
  if {$flavour eq "_ASAP7_75t_R"} {
    continue
  }
  set copy $out_dir/models/cells[string tolower $flavour].v
  set output [open $copy w]
  foreach model $kit_models {
    set channel [open $model]
    regsub -all {_ASAP7_75t_R\y} [read $channel] $flavour content
    close $channel
    puts $output $content
  }
  close $output
  lappend models $copy
}

lappend models tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv

# =============================================================================
# Ports
# =============================================================================

set driven_inputs {core_clk scan_clk core_rst_n half_rst_n quarter_rst_n fh_tx_ready ant_dl_ready axi_bready axi_rready}
set needed_outputs {fh_clk axi_aclk ant_clk axi_awready axi_arready}

set port_pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;}
set connections {}
set controls {}
set inputs {}

foreach {- direction msb lsb name} [regexp -all -inline -line $port_pattern $text] {
  set name [string trimleft $name \\]
  set reference [verilog_name $name]

  if {$direction eq "input"} {
    lappend inputs $name
    if {$name in $driven_inputs} {
      lappend connections ".$reference\($name\)"
    } elseif {$msb ne ""} {
      lappend connections ".$reference\('0\)"
    } else {
      lappend connections ".$reference\(1'b0\)"
    }
  } elseif {$direction eq "output" && $msb eq ""} {
    if {[regexp {(valid|ready|last|error|irq)$} $name] || $name in {fh_clk axi_aclk ant_clk}} {
      lappend controls $name
      lappend connections ".$reference\($name\)"
    }
  }
}

foreach name $driven_inputs {
  if {$name ni $inputs} {
    fail "the netlist has no input $name"
  }
}
foreach name $needed_outputs {
  if {$name ni $controls} {
    fail "the netlist has no scalar output $name"
  }
}

set channel [open $out_dir/reset_xcheck_ports.svh w]
puts $channel "// Generated by scripts/reset_xcheck.tcl from $netlist"
puts $channel [join $connections ",\n"]
close $channel

# =============================================================================
# Divider counter and core reset
# =============================================================================
# The counter's flops keep their RTL names through synthesis and scan
# replacement. Yosys names them after the top's net, so both forms are taken.

set signals {}
lappend signals "// Generated by scripts/reset_xcheck.tcl from $netlist"

set phase_pattern {^[ \t]*\S+[ \t]+\\((?:u_clock_reset\.)?phase\[([01])\]_reg)\s*\(}
set found {}
foreach {- instance bit} [regexp -all -inline -line $phase_pattern $text] {
  lassign [instance_range $text $instance] start end
  set block [string range $text $start $end]
  if {[regexp {\.QN\s*\(} $block]} {
    set pin QN
    set inverted 1
  } elseif {[regexp {\.Q\s*\(} $block]} {
    set pin Q
    set inverted 0
  } else {
    fail "divider flop $instance has neither Q nor QN"
  }
  lappend found $bit
  lappend signals "`define PHASE${bit}_OUTPUT   dut.[verilog_name $instance].$pin"
  lappend signals "`define PHASE${bit}_INVERTED 1'b$inverted"
}
if {[lsort $found] ne {0 1}} {
  fail "expected one flop for each bit of the divider counter phase, found bits {$found}"
}

if {![regexp -line {^\s*wire\s+(?:\[[^]]*\]\s+)?\\?((?:u_clock_reset\.)?core_reset)\s*;} $text -> core_reset]} {
  fail "the netlist has no net core_reset"
}
lappend signals "`define CORE_RESET dut.[verilog_name $core_reset]"

# =============================================================================
# Control outputs
# =============================================================================

set count [llength $controls]
lappend signals "localparam int CONTROL_COUNT = $count;"
foreach name $controls {
  lappend signals "wire $name;"
}

set mask ""
set names {}
set index 0
lappend signals "wire \[CONTROL_COUNT-1:0\] control_outputs;"
foreach name $controls {
  lappend signals "assign control_outputs\[$index\] = $name;"
  lappend names "    $index: return \"$name\";"
  set mask [regexp {(valid|ready)$} $name]$mask
  incr index
}
lappend signals "localparam logic \[CONTROL_COUNT-1:0\] HANDSHAKE_MASK = $count'b$mask;"

lappend signals "function automatic string control_name(input int index);"
lappend signals "  case (index)"
lappend signals {*}$names
lappend signals "    default: return \"?\";"
lappend signals "  endcase"
lappend signals "endfunction"

set channel [open $out_dir/reset_xcheck_signals.svh w]
puts $channel [join $signals "\n"]
close $channel

puts "netlist $netlist: [llength $controls] control outputs, flavours [join $flavours { }]"

# =============================================================================
# Compile
# =============================================================================

set image $out_dir/reset_xcheck.vvp
file delete -force $image
set status [catch {
  exec iverilog -g2012 -o $image -I $out_dir -s reset_xcheck_tb tb/reset_xcheck_tb.sv $netlist {*}$models \
    >& $out_dir/compile.log
}]
if {$status || ![file exists $image]} {
  fail "iverilog failed, see $out_dir/compile.log"
}

# =============================================================================
# Runs
# =============================================================================
# One run for each start value of the divider counter, three at a time

foreach deposit $deposits {
  file delete -force $out_dir/deposit_$deposit.log
}
set command "timeout 900 vvp -n $image +deposit={} > $out_dir/deposit_{}.log 2>&1"
catch {exec sh -c "printf '%s\\n' $deposits | xargs -P 3 -I {} sh -c '$command'"}

set failures 0
set report {}
foreach deposit $deposits {
  set log $out_dir/deposit_$deposit.log
  if {![file readable $log]} {
    fail "no log from the run with deposit $deposit"
  }
  set channel [open $log]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel

  set verdict ""
  foreach line $lines {
    if {[string match "RESET XCHECK*" $line]} {
      lappend report $line
    }
    if {[regexp {^RESET XCHECK (PASS|FAIL)} $line -> word]} {
      set verdict $word
    }
  }
  if {$verdict eq ""} {
    lappend report "RESET XCHECK ERROR deposit $deposit: run ended without a verdict, see $log"
  }
  if {$verdict ne "PASS"} {
    incr failures
  }
}

set channel [open $out_dir/reset_xcheck.rpt w]
puts $channel "netlist $netlist"
if {$case_file ne ""} {
  puts $channel "case $case_file"
}
foreach line $report {
  puts $line
  puts $channel $line
}
if {$failures > 0} {
  puts $channel "RESET XCHECK FAIL: $failures of [llength $deposits] runs"
  close $channel
  fail "$failures of [llength $deposits] runs"
}
puts $channel "RESET XCHECK PASS: [llength $deposits] runs"
close $channel
puts "RESET XCHECK PASS: [llength $deposits] runs"
