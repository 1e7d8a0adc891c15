# =============================================================================
# Makefile               Implementation flow and checks of fhc
# =============================================================================

LANES         ?= 3
THREADS       ?= 8
TIMING_DRIVEN ?= 1
FLOW          ?= build/flow
PYTHON        ?= $(or $(PYTHON_EXE),python3)

YOSYS         := yosys
OPENROAD      := openroad -no_init -exit
SIGNOFF       := signoff

RTL_FILES := rtl/fhc_pkg.sv $(filter-out rtl/fhc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export LANES THREADS TIMING_DRIVEN RTL_FILES
export BUILD_DIR := $(FLOW)

.PHONY: all synth floorplan pdn scan global_place place drop picture check_floorplan early forwarded_clocks model cases ci clean FORCE
.DELETE_ON_ERROR:

all: drop picture

# =============================================================================
# Content stamps
# =============================================================================
# Each input gets a stamp that is rewritten only when the input's content
# changes, so a stage reruns for a real change and not for a new timestamp.
# Each section of flow/settings.tcl gets a stamp of its own.

STAMPS := $(FLOW)/stamps

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/settings/%.md5: flow/settings.tcl FORCE
	@mkdir -p $(dir $@)
	@awk -v wanted="$*" '/^# =+$$/ { ruled = 1; next } \
	  ruled && /^# [A-Z]/ { section = tolower(substr($$0, 3)); gsub(/ /, "_", section) } \
	  { ruled = 0 } section == wanted' $< | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/variable/%: FORCE
	@mkdir -p $(dir $@)
	@echo "$*=$($*)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps   = $(patsubst %,$(STAMPS)/%.md5,$(1))
settings = $(patsubst %,$(STAMPS)/settings/%.md5,kit $(1))

# Run one stage, keep its log, and show the log's end when it fails
define run
	@mkdir -p $(FLOW)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW)/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(FLOW)/$(1).log; echo "$(1): FAILED, see $(FLOW)/$(1).log"; exit 1; \
	fi
endef

# =============================================================================
# Stages
# =============================================================================

$(FLOW)/1_synth.v: $(call stamps,flow/synth.tcl $(RTL_FILES)) $(call settings,synthesis) $(STAMPS)/variable/LANES
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/2_floorplan.odb: $(call stamps,$(FLOW)/1_synth.v flow/floorplan.tcl flow/place_macros.tcl flow/place_pins.tcl) \
                         $(call settings,synthesis floorplan)
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# The grid stage also refreshes the committed bump include, which follows the outline
$(FLOW)/3_pdn.odb: $(call stamps,$(FLOW)/2_floorplan.odb flow/pdn.tcl flow/bumps.tcl flow/procedures.tcl) \
                   $(call settings,floorplan power_grid)
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)
	@cmp -s $(FLOW)/3_bumps.toml signoff/fhc_bumps.toml || cp $(FLOW)/3_bumps.toml signoff/fhc_bumps.toml

$(FLOW)/4_scan.odb: $(call stamps,$(FLOW)/3_pdn.odb flow/scan.tcl) $(call settings,scan)
	$(call run,4_scan,$(OPENROAD) flow/scan.tcl)

CONSTRAINTS := $(wildcard constraints/*.sdc)

$(FLOW)/5_1_global_place.odb: $(call stamps,$(FLOW)/4_scan.odb flow/global_place.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                              $(call settings,floorplan power_grid placement) $(STAMPS)/variable/TIMING_DRIVEN
	$(call run,5_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW)/5_2_place.odb: $(call stamps,$(FLOW)/5_1_global_place.odb flow/detail_place.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                       $(call settings,floorplan power_grid placement)
	$(call run,5_2_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW)/6_drop.rpt: $(call stamps,$(FLOW)/5_2_place.odb $(FLOW)/3_bumps.pads flow/drop.tcl flow/procedures.tcl) \
                    $(call settings,floorplan power_grid placement static_drop)
	$(call run,6_drop,$(OPENROAD) flow/drop.tcl)
	@cat $@

$(FLOW)/5_place.png: $(call stamps,$(FLOW)/5_2_place.odb flow/picture.py)
	$(call run,5_picture,$(PYTHON) flow/picture.py $(FLOW)/5_2_place.def $@)

synth:        $(FLOW)/1_synth.v
floorplan:    $(FLOW)/2_floorplan.odb
pdn:          $(FLOW)/3_pdn.odb
scan:         $(FLOW)/4_scan.odb
global_place: $(FLOW)/5_1_global_place.odb
place:        $(FLOW)/5_2_place.odb
drop:         $(FLOW)/6_drop.rpt
picture:      $(FLOW)/5_place.png

# =============================================================================
# Checks
# =============================================================================

check_floorplan: $(FLOW)/5_1_global_place.odb
	FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW)/5_1_global_place.odb
	$(SIGNOFF) run signoff/fhc.toml --early $<

# Forwarded clock arrival against the port registers, one corner a session
forwarded_clocks: $(FLOW)/5_2_place.odb
	for corner in ss ff; do \
	  DB=$< CORNER=$$corner $(OPENROAD) scripts/forwarded_clocks.tcl > $(FLOW)/forwarded_clocks_$$corner.log 2>&1 || exit 1; \
	  cat $(FLOW)/forwarded_clocks_$$corner.rpt; \
	done

# =============================================================================
# Models
# =============================================================================
# The Murphi models run outside CI; they need the Debian package rumur

model:
	bash model/run_models.sh
	python3 model/fhc_model.py --self-test

cases:
	python3 model/fhc_model.py --write-cases tests/cases

ci:
	bash .ci/run

clean:
	rm -rf $(FLOW)
