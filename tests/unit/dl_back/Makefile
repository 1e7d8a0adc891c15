# =============================================================================
# Makefile               Unit benches of the downlink back end
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/dl_back
THREADS ?= 2
LANES   ?= 2 3 4

VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-TIMESCALEMOD

RTL := $(ROOT)/rtl/funnel_line_reader.sv \
       $(ROOT)/rtl/funnel_crossbar.sv \
       $(ROOT)/rtl/unpack_funnel.sv \
       $(ROOT)/rtl/decompressor.sv \
       $(ROOT)/rtl/ant_dl_port.sv

.PHONY: all lint chain decompressor clean

all: lint decompressor chain

# -----------------------------------------------------------------------------
# Lint and parse at every lane count
# -----------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)
	for lanes in $(LANES); do \
	  for top in unpack_funnel decompressor ant_dl_port; do \
	    verilator --lint-only -Wall -GLANES=$$lanes --top-module $$top $(RTL) || exit 1; \
	    yosys -q -l $(BUILD)/$$top.lanes$$lanes.yosys.log \
	      -p "read_slang -G LANES=$$lanes --top $$top $(RTL); hierarchy -check -top $$top" || exit 1; \
	  done; \
	done

# -----------------------------------------------------------------------------
# Decompressor against the reference arithmetic
# -----------------------------------------------------------------------------

decompressor:
	for lanes in $(LANES); do \
	  $(VERILATOR) -GLANES=$$lanes --top-module decompressor_tb --Mdir $(BUILD)/decompressor_lanes$$lanes \
	    $(ROOT)/rtl/decompressor.sv dl_back_pkg.sv decompressor_tb.sv > $(BUILD)/decompressor_lanes$$lanes.log 2>&1 \
	    || { tail -20 $(BUILD)/decompressor_lanes$$lanes.log; exit 1; }; \
	  $(BUILD)/decompressor_lanes$$lanes/Vdecompressor_tb | tee $(BUILD)/decompressor_lanes$$lanes.run.log; \
	  grep -qx "BENCH PASS" $(BUILD)/decompressor_lanes$$lanes.run.log || exit 1; \
	  ! grep -q "BENCH FAIL" $(BUILD)/decompressor_lanes$$lanes.run.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Funnel, decompressor and port from buffer lines to the beamformer
# -----------------------------------------------------------------------------

chain:
	for lanes in $(LANES); do \
	  $(VERILATOR) -GLANES=$$lanes --top-module dl_back_tb --Mdir $(BUILD)/chain_lanes$$lanes \
	    $(RTL) dl_back_pkg.sv dl_back_tb.sv > $(BUILD)/chain_lanes$$lanes.log 2>&1 \
	    || { tail -20 $(BUILD)/chain_lanes$$lanes.log; exit 1; }; \
	  $(BUILD)/chain_lanes$$lanes/Vdl_back_tb | tee $(BUILD)/chain_lanes$$lanes.run.log; \
	  grep -qx "BENCH PASS" $(BUILD)/chain_lanes$$lanes.run.log || exit 1; \
	  ! grep -q "BENCH FAIL" $(BUILD)/chain_lanes$$lanes.run.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)
