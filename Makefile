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

.PHONY: all signoff check_final views synth floorplan pdn scan global_place scan_chains place clock_tree hold global_route route eco final gds drop picture check_floorplan early clock_targets clock_breakdown clock_targets_fault forwarded_clocks abstract_check reset_xcheck divider_phase scan_shift mutant_equivalence model cases ci clean FORCE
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

$(FLOW)/1_synth.v: $(call stamps,flow/synth.tcl flow/reset_gates.v $(RTL_FILES)) $(call settings,synthesis) $(STAMPS)/variable/LANES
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

$(FLOW)/5_2_scan_chains.odb: $(call stamps,$(FLOW)/5_1_global_place.odb flow/scan_chains.tcl flow/procedures.tcl) $(call settings,scan)
	$(call run,5_2_scan_chains,$(OPENROAD) flow/scan_chains.tcl)

$(FLOW)/5_3_place.odb: $(call stamps,$(FLOW)/5_2_scan_chains.odb flow/detail_place.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                       $(call settings,floorplan power_grid placement)
	$(call run,5_3_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW)/6_1_clock_tree.odb: $(call stamps,$(FLOW)/5_3_place.odb flow/clock_tree.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                            $(call settings,floorplan power_grid placement clock_tree)
	$(call run,6_1_clock_tree,$(OPENROAD) flow/clock_tree.tcl)

$(FLOW)/6_2_hold.odb: $(call stamps,$(FLOW)/6_1_clock_tree.odb flow/hold.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                      $(call settings,floorplan power_grid placement clock_tree hold)
	$(call run,6_2_hold,$(OPENROAD) flow/hold.tcl)

$(FLOW)/7_1_global_route.odb: $(call stamps,$(FLOW)/6_2_hold.odb flow/global_route.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                              $(call settings,floorplan power_grid placement clock_tree routing)
	$(call run,7_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW)/7_2_route.odb: $(call stamps,$(FLOW)/7_1_global_route.odb flow/detail_route.tcl flow/procedures.tcl) \
                       $(call settings,floorplan power_grid placement clock_tree routing)
	$(call run,7_2_route,$(OPENROAD) flow/detail_route.tcl)

# Last repairs on the routed database, as an ECO of its own
$(FLOW)/8_eco.odb: $(call stamps,$(FLOW)/7_2_route.odb flow/eco.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                   $(call settings,floorplan power_grid placement clock_tree routing eco finishing)
	$(call run,8_eco,$(OPENROAD) flow/eco.tcl)

# A second pass of the same stage on its routed database, in a folder of its own
$(FLOW)/8_eco2.odb: $(call stamps,$(FLOW)/8_eco.odb flow/eco.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                    $(call settings,floorplan power_grid placement clock_tree routing eco second_eco_pass finishing)
	@rm -rf $(FLOW)/eco2 && mkdir -p $(FLOW)/eco2 && ln -s ../8_eco.odb $(FLOW)/eco2/7_2_route.odb
	$(call run,8_eco2,env BUILD_DIR=$(FLOW)/eco2 ECO_PASS=2 $(OPENROAD) flow/eco.tcl)
	cp $(FLOW)/eco2/8_eco.odb $@

# Threshold-voltage swaps for the last misses, with every wire kept
$(FLOW)/8_eco3.odb: $(call stamps,$(FLOW)/8_eco2.odb flow/eco_vt.tcl flow/procedures.tcl $(CONSTRAINTS)) \
                    $(call settings,floorplan power_grid placement clock_tree routing eco threshold-voltage_pass finishing)
	$(call run,8_eco3,$(OPENROAD) flow/eco_vt.tcl)
	@cat $(FLOW)/8_eco3.rpt

$(FLOW)/final.odb: $(call stamps,$(FLOW)/8_eco3.odb flow/final.tcl flow/procedures.tcl) \
                   $(call settings,floorplan power_grid placement clock_tree routing eco finishing)
	$(call run,9_final,$(OPENROAD) flow/final.tcl)

$(FLOW)/final.v: $(FLOW)/final.odb
	@test -f $@

$(FLOW)/final.gds: $(call stamps,$(FLOW)/final.odb flow/gds.py) $(call settings,finishing)
	$(call run,9_gds,$(PYTHON) flow/gds.py)

$(FLOW)/5_drop.rpt: $(call stamps,$(FLOW)/5_3_place.odb $(FLOW)/3_bumps.pads flow/drop.tcl flow/procedures.tcl) \
                    $(call settings,floorplan power_grid placement static_drop)
	$(call run,5_drop,$(OPENROAD) flow/drop.tcl)
	@cat $@

$(FLOW)/5_place.png: $(call stamps,$(FLOW)/5_3_place.odb flow/picture.py)
	$(call run,5_picture,$(PYTHON) flow/picture.py $(FLOW)/5_3_place.def $@)

$(FLOW)/views/fhc.lef: $(call stamps,$(FLOW)/final.odb $(FLOW)/final.gds flow/views.tcl flow/procedures.tcl \
                         scripts/handoff_sdc.tcl scripts/timing_abstract.tcl $(CONSTRAINTS)) \
                       $(call settings,finishing views)
	$(call run,10_views,$(OPENROAD) flow/views.tcl)

synth:        $(FLOW)/1_synth.v
floorplan:    $(FLOW)/2_floorplan.odb
pdn:          $(FLOW)/3_pdn.odb
scan:         $(FLOW)/4_scan.odb
global_place: $(FLOW)/5_1_global_place.odb
scan_chains:  $(FLOW)/5_2_scan_chains.odb
place:        $(FLOW)/5_3_place.odb
clock_tree:   $(FLOW)/6_1_clock_tree.odb
hold:         $(FLOW)/6_2_hold.odb
global_route: $(FLOW)/7_1_global_route.odb
route:        $(FLOW)/7_2_route.odb
eco:          $(FLOW)/8_eco3.odb
final:        $(FLOW)/final.odb
gds:          $(FLOW)/final.gds
views:        $(FLOW)/views/fhc.lef
drop:         $(FLOW)/5_drop.rpt
picture:      $(FLOW)/5_place.png

# =============================================================================
# Checks
# =============================================================================

check_floorplan: $(FLOW)/5_2_scan_chains.odb
	FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Scan shift through every chain of the final netlist
scan_shift: $(FLOW)/final.v $(FLOW)/5_2_scan_chains.odb
	bash scripts/scan_shift.sh $(FLOW)/final.v $(FLOW)/5_2_scan_chains.txt $(FLOW)/scan_shift

# Proofs that the surviving mutants are equivalent at the ports, each beside a
# planted mutant that must fail
mutant_equivalence:
	bash scripts/mutant_equivalence.sh $(FLOW)/mutant_equivalence

early: $(FLOW)/5_2_scan_chains.odb
	$(SIGNOFF) run signoff/fhc.toml --early $<

# Clock-tree targets and forwarded clocks at both corners, one corner a
# session; SPEF once routed
DB   ?= $(FLOW)/6_2_hold.odb
SPEF ?=

clock_targets: $(DB)
	@status=0; for corner in ss ff; do \
	  rm -f $(FLOW)/clock_targets_$$corner.rpt; \
	  DB=$< SPEF=$(SPEF) CORNER=$$corner $(OPENROAD) scripts/clock_targets.tcl > $(FLOW)/clock_targets_$$corner.log 2>&1 || status=1; \
	  cat $(FLOW)/clock_targets_$$corner.rpt 2>/dev/null || tail -n 5 $(FLOW)/clock_targets_$$corner.log; \
	done; exit $$status

# Insertion delay of the earliest and latest sink of each tree, stage by
# stage, at both corners (a report, not a check)
clock_breakdown: $(DB)
	@for corner in ss ff; do \
	  DB=$< SPEF=$(SPEF) CORNER=$$corner $(OPENROAD) scripts/clock_breakdown.tcl > $(FLOW)/clock_breakdown_$$corner.log 2>&1 || \
	    { tail -n 5 $(FLOW)/clock_breakdown_$$corner.log; exit 1; }; \
	done

# The clock-tree check must reject one delayed quarter_clk leaf cluster
clock_targets_fault: $(DB)
	CLOCK_TREE_DB=$< BAD_DB=$(FLOW)/clock_targets_delay.odb $(OPENROAD) tests/cases/clock_targets_delay.tcl > $(FLOW)/clock_targets_delay.log 2>&1
	@mkdir -p $(FLOW)/clock_targets_delay
	@if DB=$(FLOW)/clock_targets_delay.odb CORNER=ss BUILD_DIR=$(FLOW)/clock_targets_delay $(OPENROAD) scripts/clock_targets.tcl > $(FLOW)/clock_targets_delay/run.log 2>&1; then \
	  echo "clock_targets passed a delayed quarter_clk branch"; exit 1; fi
	@awk '$$1 == "quarter_clk" && $$9 == "FAIL" { found = 1 } END { exit !found }' $(FLOW)/clock_targets_delay/clock_targets_ss.rpt || \
	  { echo "clock_targets failed, but not on quarter_clk skew"; exit 1; }
	@echo "clock_targets rejects the delayed quarter_clk branch"

forwarded_clocks: $(DB)
	@status=0; for corner in ss ff; do \
	  rm -f $(FLOW)/forwarded_clocks_$$corner.rpt; \
	  DB=$< SPEF=$(SPEF) CORNER=$$corner $(OPENROAD) scripts/forwarded_clocks.tcl > $(FLOW)/forwarded_clocks_$$corner.log 2>&1 || status=1; \
	  cat $(FLOW)/forwarded_clocks_$$corner.rpt 2>/dev/null || tail -n 5 $(FLOW)/forwarded_clocks_$$corner.log; \
	done; exit $$status

# Hand-off SDC of both modes and the timing abstract of both modes against
# flat timing at every corner, each beside a planted case that must fail
ABSTRACT_CHECK := $(FLOW)/abstract_check

abstract_check: $(FLOW)/views/fhc.lef
	@rm -rf $(ABSTRACT_CHECK)
	@mkdir -p $(ABSTRACT_CHECK)/planted
	tclsh scripts/handoff_sdc_check.tcl $(FLOW)/views/fhc.v $(FLOW)/views/fhc_func.sdc $(FLOW)/views/fhc_shift.sdc
	@if tclsh scripts/handoff_sdc_check.tcl $(FLOW)/views/fhc.v tests/cases/handoff_sdc_unresolved.sdc > $(ABSTRACT_CHECK)/planted_sdc.log 2>&1; then \
	  cat $(ABSTRACT_CHECK)/planted_sdc.log; echo "handoff_sdc_check passed the planted SDC"; exit 1; fi
	@echo "handoff_sdc_check rejects tests/cases/handoff_sdc_unresolved.sdc"
	VIEWS=$(FLOW)/views OUT=$(ABSTRACT_CHECK) tclsh scripts/abstract_check.tcl
	@tclsh tests/cases/abstract_wrong_arc.tcl $(FLOW)/views $(ABSTRACT_CHECK)/planted/views
	@cp $(ABSTRACT_CHECK)/flat_* $(ABSTRACT_CHECK)/references_* $(ABSTRACT_CHECK)/context.v $(ABSTRACT_CHECK)/planted
	@if VIEWS=$(FLOW)/views ABSTRACT=$(ABSTRACT_CHECK)/planted/views OUT=$(ABSTRACT_CHECK)/planted \
	  tclsh scripts/abstract_check.tcl > $(ABSTRACT_CHECK)/planted.log 2>&1; then \
	  echo "abstract_check passed the planted wrong arc"; exit 1; fi
	@test "$$(grep -c '^  MISS' $(ABSTRACT_CHECK)/planted/abstract_check.rpt)" = 2 && \
	  grep -q '^  MISS  ant_ul_valid hold rise' $(ABSTRACT_CHECK)/planted/abstract_check.rpt && \
	  grep -q '^  MISS  scan_in\[3\] setup rise' $(ABSTRACT_CHECK)/planted/abstract_check.rpt || \
	  { cat $(ABSTRACT_CHECK)/planted.log; echo "abstract_check failed, but not on the planted arcs alone"; exit 1; }
	@echo "abstract_check rejects the planted wrong arcs of ant_ul_valid (func, SS) and scan_in[3] (shift, TT)"

# Four-state reset simulation of a netlist, the final one by default
NETLIST ?= $(FLOW)/final.v

reset_xcheck:
	tclsh scripts/reset_xcheck.tcl -out $(FLOW)/reset_xcheck $(NETLIST)

# Divided clock phase after each reset release and power-up, in the RTL and in
# a netlist, the final one by default
divider_phase:
	bash scripts/divider_phase.sh rtl $(FLOW)/divider_phase/rtl
	bash scripts/divider_phase.sh $(NETLIST) $(FLOW)/divider_phase/netlist

# =============================================================================
# Sign-off
# =============================================================================
# The whole sign-off command on the final layout, then every project check that
# it does not make. Each runs whatever the others gave, and the target fails if
# any failed.

PROJECT_CHECKS := check_final scan_shift reset_xcheck divider_phase clock_targets clock_targets_fault forwarded_clocks \
                  abstract_check mutant_equivalence

check_final: $(FLOW)/final.odb
	FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

signoff: $(FLOW)/final.gds $(FLOW)/views/fhc.lef
	@status=0; \
	$(SIGNOFF) run signoff/fhc.toml --record -j $(THREADS) > $(FLOW)/signoff.log 2>&1 || status=1; \
	tail -n 2 $(FLOW)/signoff.log; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check DB=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef > $(FLOW)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check, see $(FLOW)/$$check.log"; status=1; \
	  fi; \
	done | tee $(FLOW)/project_checks.rpt; \
	if grep -q '^FAIL' $(FLOW)/project_checks.rpt; then status=1; fi; \
	exit $$status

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
