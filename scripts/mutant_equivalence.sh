#!/usr/bin/env bash
# =============================================================================
# mutant_equivalence.sh  Formal proofs of the equivalent surviving mutants
# =============================================================================
# Usage: scripts/mutant_equivalence.sh [WORK_DIR]

set -u
cd "$(dirname "$0")/.."
root=$PWD
work=$(realpath -m ${1:-build/mutant_equivalence})
threads=${THREADS:-3}
harness=$root/tests/unit/mutants

fail() {
  echo "FAIL  mutant_equivalence: $*"
  exit 1
}

for tool in yosys yosys-abc yosys-smtbmc yices-smt2 sby awk diff; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf $work
mkdir -p $work

# =============================================================================
# Mutated copies
# =============================================================================
# One line of the RTL file has the text replaced, and the module is renamed
# with the suffix _mutant so that both copies elaborate side by side.

mutate() {
  local file=$1 line=$2 old=$3 new=$4 module=$5 copy=$6
  sed -n "${line}p" $file | grep -qF -- "$old" || fail "$file:$line does not hold '$old'"
  awk -v line=$line -v old="$old" -v new="$new" -v module=$module '
    NR == line { at = index($0, old); $0 = substr($0, 1, at - 1) new substr($0, at + length(old)) }
    $0 == "module " module " (" { $0 = "module " module "_mutant (" }
    { print }' $file > $copy
  [ "$(diff $file $copy | grep -c '^>')" -eq 2 ] || fail "$copy is not $file with one line changed"
}

# =============================================================================
# Proof tasks
# =============================================================================

clock_reset_files="$root/rtl/clock_mux.sv $root/rtl/clock_divider_flop.sv $root/rtl/reset_synchronizer.sv $root/rtl/clock_reset.sv"

port_task() {
  local unit=$1 copy=$2 defines=$3
  cat << TASK
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions $unit.sv ${unit}_mutant.sv --top $unit --top ${unit}_mutant
read_verilog -formal -sv $defines ${unit}_miter.sv kit_cells_formal.v
read_slang --ignore-assertions clock_mux.sv clock_divider_flop.sv reset_synchronizer.sv clock_reset.sv --top clock_reset
prep -flatten -top ${unit}_miter
memory_map
opt_clean
setundef -zero -init
opt -full
opt_clean

[files]
$root/rtl/$unit.sv
$copy
$harness/${unit}_miter.sv
$harness/kit_cells_formal.v
$(echo $clock_reset_files | tr ' ' '\n')
TASK
}

buffer_task() {
  local copy=$1 defines=$2 mode=$3
  local engine="smtbmc yices" depth="depth 2"
  if [ $mode = bmc ]; then
    engine="abc bmc3"
    depth="depth 12"
  fi
  cat << TASK
[options]
mode $mode
$depth

[engines]
$engine

[script]
read_slang $defines packet_buffer.sv packet_buffer_mutant.sv sram_256x64.sv fakeram_256x64_tracked.sv packet_buffer_miter.sv --top packet_buffer_miter
prep -flatten -top packet_buffer_miter
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init

[files]
$root/rtl/packet_buffer.sv
$root/rtl/sram_256x64.sv
$copy
$harness/fakeram_256x64_tracked.sv
$harness/packet_buffer_miter.sv
TASK
}

# The staging miter reaches into both copies, so every unit is read in one
# slang session. The RTL's own assertions hold only for the block's inputs
# and are removed by source file. The proof is a k-induction over the
# miter's invariants; the cases that must fail run abc pdr without them.
staging_task() {
  local copy=$1 defines=$2 mode=$3
  local engine="abc pdr" depth=""
  if [ $mode = induction ]; then
    engine="smtbmc yices"
    depth="depth 8"
  fi
  cat << TASK
[options]
mode prove
$depth
multiclock on

[engines]
$engine

[script]
read_verilog -formal global_clock.v kit_cells_formal.v
read_slang $defines fakeram_256x64_shared.sv sram_256x64.sv ul_staging.sv ul_staging_mutant.sv clock_mux.sv clock_divider_flop.sv reset_synchronizer.sv clock_reset.sv ul_staging_miter.sv --top ul_staging_miter
chformal -remove a:src=ul_staging.sv:* a:src=ul_staging_mutant.sv:*
prep -flatten -top ul_staging_miter
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init
opt -full
opt_clean

[files]
$root/rtl/sram_256x64.sv
$root/rtl/ul_staging.sv
$copy
$harness/global_clock.v
$harness/kit_cells_formal.v
$harness/fakeram_256x64_shared.sv
$harness/ul_staging_miter.sv
$(echo $clock_reset_files | tr ' ' '\n')
TASK
}

# =============================================================================
# Cases
# =============================================================================
# name, expected result, RTL file, line, text, mutated text, task. Each proof
# has a case that must fail beside it: the same mutant with the input rule or
# the real reset unit lifted, and a planted mutant that changes the outputs.

run_case() {
  local name=$1 expect=$2 file=$3 line=$4 old=$5 new=$6 kind=$7 defines=${8:-}
  local folder=$work/$name module=$(basename $file .sv)
  mkdir -p $folder
  mutate $root/$file $line "$old" "$new" $module $folder/${module}_mutant.sv
  case $kind in
    port)    port_task $module $folder/${module}_mutant.sv "$defines" > $folder/task.sby ;;
    staging) staging_task $folder/${module}_mutant.sv "$defines" pdr > $folder/task.sby ;;
    induct)  staging_task $folder/${module}_mutant.sv "$defines" induction > $folder/task.sby ;;
    buffer)  buffer_task $folder/${module}_mutant.sv "$defines" prove > $folder/task.sby ;;
    bmc)     buffer_task $folder/${module}_mutant.sv "$defines" bmc > $folder/task.sby ;;
  esac
  local start=$(date +%s)
  timeout ${PROOF_SECONDS:-1800} sby -f $folder/task.sby > $folder/task.log 2>&1
  local code=$?
  local result=ERROR
  [ $code -eq 0 ] && result=PASS
  [ $code -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $folder/task.log && result=FAIL
  echo "$name $expect $result $(( $(date +%s) - start ))" > $folder/result
}

# The staging mutant lifts core_reset from the enable of the increment of
# select copy 2 alone, and that increment then overrides the clear, which the
# case writes into the clear. It shows only in a core reset of one edge.
cases=(
  # earlier survivor, the frame-open record of the transmit port, drawn up to run r24
  "tx_terminator        pass rtl/fh_tx_port.sv    211 |& ~terminator_at_port)|& 1'b1)|port"
  "tx_terminator_free   fail rtl/fh_tx_port.sv    211 |& ~terminator_at_port)|& 1'b1)|port|-DFREE_CLOCKS"
  "tx_planted           fail rtl/fh_tx_port.sv    211 |~terminator_at_port|terminator_at_port|port"
  "staging_select       pass rtl/ul_staging.sv    225 |slice_read[k] <= 3'd0;|slice_read[k] <= (k == 2 && spill_pop) ? slice_read[k] + 3'd1 : 3'd0;|induct|-DINVARIANTS"
  "staging_select_free  fail rtl/ul_staging.sv    225 |slice_read[k] <= 3'd0;|slice_read[k] <= (k == 2 && spill_pop) ? slice_read[k] + 3'd1 : 3'd0;|staging|-DFREE_CLOCKS"
  "staging_planted      fail rtl/ul_staging.sv    225 |slice_read[k] <= 3'd0;|slice_read[k] <= (k == 2) ? slice_read[k] : 3'd0;|staging"
  "buffer_enable        pass rtl/packet_buffer.sv 55  |channel_enable[g]     <= 1'b0;|channel_enable[g]     <= (g == 0) ? 1'b1 : 1'b0;|buffer|-DINVARIANTS"
  "buffer_enable_free   fail rtl/packet_buffer.sv 55  |channel_enable[g]     <= 1'b0;|channel_enable[g]     <= (g == 0) ? 1'b1 : 1'b0;|bmc|-DFREE_INPUTS"
  "buffer_planted       fail rtl/packet_buffer.sv 56  |channel_read_issue[g] <= 1'b0;|channel_read_issue[g] <= (g == 0) ? 1'b1 : 1'b0;|buffer|-DINVARIANTS"

  "rx_capture           pass rtl/fh_rx_port.sv    91  |if (capture_enable & port_valid)|if (1'b1)|port"
  "rx_capture_free      fail rtl/fh_rx_port.sv    91  |if (capture_enable & port_valid)|if (1'b1)|port|-DFREE_CLOCKS"
  "rx_planted           fail rtl/fh_rx_port.sv    91  |if (capture_enable & port_valid)|if (1'b0)|port"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r head old new kind defines <<< "$entry"
  read -r name expect file line <<< "$head"
  while [ $(jobs -rp | wc -l) -ge $threads ]; do
    wait -n
  done
  run_case $name $expect $file $line "$old" "$new" $kind "$defines" &
done
wait

# =============================================================================
# Summary
# =============================================================================

status=0
printf "%-20s %-8s %-8s %s\n" case expected result seconds
for entry in "${cases[@]}"; do
  name=$(echo $entry | awk '{ print $1 }')
  [ -f $work/$name/result ] || { echo "$name  no result, see $work/$name"; status=1; continue; }
  read -r name expect result seconds < $work/$name/result
  printf "%-20s %-8s %-8s %s\n" $name $expect $result $seconds
  [ ${expect^^} = $result ] || status=1
done
[ $status -eq 0 ] || fail "a case did not give its expected result, see $work"
echo "PASS  mutant_equivalence: the three surviving mutants and one earlier survivor equivalent, every planted case fails"
