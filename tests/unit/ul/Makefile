# =============================================================================
# Makefile               Uplink unit bench builds and runs
# =============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ul

SOURCES := $(ROOT)/rtl/ant_ul_port.sv \
           $(ROOT)/rtl/compressor.sv \
           $(ROOT)/rtl/ul_frame_control.sv \
           $(ROOT)/rtl/packer.sv \
           $(ROOT)/rtl/ul_staging.sv \
           $(ROOT)/rtl/fh_tx_port.sv \
           $(ROOT)/rtl/sram_256x64.sv \
           $(ROOT)/tb/models/fakeram_256x64.sv \
           ul_bench.sv

TESTS := latency values layout backpressure staging reset_quarter reset_half reset_core
LANES := 3 2 4

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: all lint clean

all: $(foreach l,$(LANES),$(foreach t,$(TESTS),$(BUILD)/lanes$(l)/$(t).log))
	@grep -h "^UNIT" $^
	@! grep -L "^UNIT PASS" $^ | grep .

$(BUILD)/lanes%/ul_bench: $(SOURCES)
	verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -GLANES=$* --top-module ul_bench \
	  -Mdir $(BUILD)/lanes$* -o ul_bench $(SOURCES) > $(BUILD)/lanes$*.build.log 2>&1

define run_rule
$(BUILD)/lanes$(1)/$(2).log: $(BUILD)/lanes$(1)/ul_bench
	$$< +test=$(2) > $$@ 2>&1 || true
endef

$(foreach l,$(LANES),$(foreach t,$(TESTS),$(eval $(call run_rule,$(l),$(t)))))

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

lint:
	for l in $(LANES); do \
	  for top in ant_ul_port compressor packer; do \
	    verilator --lint-only -Wall -GLANES=$$l --top-module $$top $(filter $(ROOT)/rtl/%,$(SOURCES)) || exit 1; \
	  done; \
	done
	for top in ul_staging fh_tx_port; do \
	  verilator --lint-only -Wall --top-module $$top $(filter-out %ul_bench.sv,$(SOURCES)) || exit 1; \
	done

clean:
	rm -rf $(BUILD)
