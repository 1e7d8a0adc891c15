#!/bin/sh
# =============================================================================
# run.sh                 Build and run the downlink front unit testbenches
# =============================================================================
# Usage: tests/unit/dl_front/run.sh [+verilator+seed+N]

set -e
cd "$(dirname "$0")/../../.."
build=build/unit/dl_front
mkdir -p $build

models="tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv rtl/sram_256x64.sv rtl/sram_256x34.sv"
units="rtl/fh_rx_port.sv rtl/parser.sv rtl/section_table.sv rtl/packet_buffer.sv rtl/reorder.sv"

for bench in section_table_tb dl_front_tb; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench -Mdir $build/$bench \
    $models $units tests/unit/dl_front/$bench.sv > $build/$bench.log 2>&1 \
    || { tail -30 $build/$bench.log; exit 1; }
  echo "== $bench"
  $build/$bench/V$bench "$@"
done
