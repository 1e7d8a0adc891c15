#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh          Scan shift simulation of the gate netlist
# =============================================================================
# Usage: scripts/scan_shift.sh [NETLIST.v|DATABASE.odb] [CHAIN_LIST] [WORK_DIR]

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
chain_list=${2:-build/flow/5_2_scan_chains.txt}
work=${3:-build/scan_shift}
margin=${SCAN_MARGIN:-64}
chains=16

fail() {
  echo "FAIL  scan_shift: $*"
  exit 1
}

start=$(date +%s)
for tool in iverilog vvp awk sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
cell_models=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
ls $cell_models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v > /dev/null 2>&1 || fail "no ASAP7 cell models in $cell_models"
rm -rf $work/cells $work/scan_shift.vvp $work/scan_shift.log
mkdir -p $work/cells

# Netlist of a database
if [[ $netlist == *.odb ]]; then
  DB=$netlist NETLIST=$work/netlist.v openroad -no_init -exit scripts/scan_shift_netlist.tcl > $work/netlist.log 2>&1 \
    || fail "no netlist written from $netlist, see $work/netlist.log"
  netlist=$work/netlist.v
fi

# =============================================================================
# Cell models
# =============================================================================
# The kit's models are RVT only, so each threshold flavour gets a renamed
# copy. Their timing sections go, and with them the timing checks' delayed
# copies of the inputs; the function then reads the inputs themselves. Flop
# and latch outputs get 10 ps, because the clock gates and clock buffers act in
# zero time: a flop behind a gate sees its edge a few delta cycles late and
# would otherwise capture its predecessor's new value.

for flavour in R L SL; do
  for model in $cell_models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $cell_models/empty.v; do
    awk '/^module / { inside = 1 } inside && /^\t\/\/ Timing/ { timing = 1 } /^endmodule/ { inside = 0; timing = 0 } !timing' \
      $model | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/\bdelayed_\([A-Za-z0-9]*\)/\1/g' \
      -e 's/^\(\s*\)buf (\(Q\|QN\),/\1buf #0.01 (\2,/' > $work/cells/$(basename $model .v)_$flavour.v \
      || fail "cannot copy $model"
  done
done
delayed=$(grep -c 'buf #0.01 (Q' $work/cells/asap7sc7p5t_SEQ_*_R.v)
[ "$delayed" -ge 20 ] || fail "only $delayed flop outputs found in the sequential models"

# =============================================================================
# Chain table
# =============================================================================
# One line a chain: index, length and the parity of inversions to scan_out.
# The chain list must hold as many flop lines as each header says.

awk -v chains=$chains -v table=$work/chains.txt '
  /^#/ { next }
  $1 == "chain" && NF == 12 && $3 == "tree" && $5 == "length" && $7 == "scan_in" && $9 == "scan_out" && $11 == "parity" {
    if (index_seen[$2]++ || $8 != "scan_in[" $2 "]" || $10 != "scan_out[" $2 "]") { bad = bad " " NR }
    current = $2; size[$2] = $6; parity[$2] = $12; count++; next
  }
  $1 == "flop" && NF == 4 && current != "" && $2 == flops[current] + 0 { flops[current]++; next }
  { bad = bad " " NR }
  END {
    if (bad != "") { print "unparsed lines" substr(bad, 1, 60); exit 1 }
    if (count != chains) { print count " chains listed, not " chains; exit 1 }
    for (chain in size) {
      if (flops[chain] != size[chain]) { print "chain " chain " lists " flops[chain] " of " size[chain] " flops"; exit 1 }
      print chain, size[chain], parity[chain] > table
    }
  }' $chain_list > $work/chains.log || fail "$chain_list: $(cat $work/chains.log)"

# =============================================================================
# Simulation
# =============================================================================

iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
  tb/scan_shift_tb.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv $work/cells/*.v $netlist \
  > $work/compile.log 2>&1 || { tail -n 20 $work/compile.log; fail "compilation failed, see $work/compile.log"; }

vvp -n $work/scan_shift.vvp +chains=$work/chains.txt +margin=$margin > $work/scan_shift.log 2>&1
status=$?
grep -E '^(FAIL|FATAL|PASS|chain| +[0-9]+ )' $work/scan_shift.log
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/scan_shift.log"
grep -q '^PASS  scan shift' $work/scan_shift.log || fail "no result in $work/scan_shift.log"
if grep -q '^FAIL' $work/scan_shift.log; then fail "see $work/scan_shift.log"; fi
echo "scan_shift: passed in $(( $(date +%s) - start )) s"
