# =============================================================================
# Makefile               Unit benches of the infrastructure units
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/infra
THREADS ?= 2

CELLS     := $(BUILD)/asap7_cells.v
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-TIMESCALEMOD

CLOCK_RESET_FILES := $(ROOT)/rtl/clock_mux.sv \
                     $(ROOT)/rtl/clock_divider_flop.sv \
                     $(ROOT)/rtl/reset_synchronizer.sv \
                     $(ROOT)/rtl/clock_reset.sv

REGISTER_FILES := $(ROOT)/rtl/fhc_pkg.sv \
                  $(CLOCK_RESET_FILES) \
                  $(ROOT)/rtl/axi_front.sv \
                  $(ROOT)/rtl/control_regs.sv

.PHONY: all lint clock_reset registers top_smoke clean

all: lint clock_reset registers top_smoke

$(CELLS): kit_cells.py
	mkdir -p $(BUILD)
	python3 kit_cells.py $@

# -----------------------------------------------------------------------------
# Lint of the infrastructure units
# -----------------------------------------------------------------------------

lint: $(CELLS)
	verilator --lint-only -Wall --top-module clock_reset $(CELLS) $(CLOCK_RESET_FILES)
	verilator --lint-only -Wall --top-module axi_front $(ROOT)/rtl/axi_front.sv
	verilator --lint-only -Wall --top-module control_regs $(ROOT)/rtl/fhc_pkg.sv \
	  $(ROOT)/rtl/control_regs.sv
	verilator --lint-only -Wall --top-module sram_256x64 $(ROOT)/rtl/sram_256x64.sv \
	  $(ROOT)/tb/models/fakeram_256x64.sv
	verilator --lint-only -Wall --top-module sram_256x34 $(ROOT)/rtl/sram_256x34.sv \
	  $(ROOT)/tb/models/fakeram7_256x34.sv

# -----------------------------------------------------------------------------
# Clock and reset unit
# -----------------------------------------------------------------------------

clock_reset: $(CELLS)
	$(VERILATOR) --top-module clock_reset_tb --Mdir $(BUILD)/clock_reset \
	  $(CELLS) $(CLOCK_RESET_FILES) clock_reset_tb.sv
	$(BUILD)/clock_reset/Vclock_reset_tb

# -----------------------------------------------------------------------------
# AXI front end and register file
# -----------------------------------------------------------------------------

registers: $(CELLS)
	$(VERILATOR) --top-module registers_tb --Mdir $(BUILD)/registers \
	  $(CELLS) $(REGISTER_FILES) registers_tb.sv
	$(BUILD)/registers/Vregisters_tb

# -----------------------------------------------------------------------------
# Top through its ports
# -----------------------------------------------------------------------------

MODELS    := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x34.sv
TOP_FILES := $(ROOT)/rtl/fhc_pkg.sv $(filter-out $(ROOT)/rtl/fhc_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

top_smoke: $(CELLS)
	$(VERILATOR) --top-module top_smoke_tb --Mdir $(BUILD)/top_smoke \
	  $(CELLS) $(MODELS) $(TOP_FILES) top_smoke_tb.sv
	$(BUILD)/top_smoke/Vtop_smoke_tb

clean:
	rm -rf $(BUILD)
