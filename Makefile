include tools/tools.mk

BLOCK ?= peacock
BLOCK_DIR := flow/$(BLOCK)
FLOW_LIB := flow/lib
include $(BLOCK_DIR)/block.mk
export DESIGN BLOCK_DIR SDC RTL_FILES

BUILD ?= build/$(BLOCK)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# the top-level bench with its patches, which sign-off and the bench targets run
BENCH_COPY := $(BUILD)/bench
BENCH_PATCHES := $(sort $(wildcard tb/patches/*.patch))
BENCH_DESIGN := $(BENCH_COPY)/design.json

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TECH_DIR := build/tech
export OUT_DIR := $(BUILD)
export FLOW_MODE ?= func
export NETLIST ?= $(BUILD)/synth.v

KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_FILES := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_FILES += $(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef) $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
KIT_FILES += $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
TECH_OUT := $(TECH_DIR)/tech.tcl $(TECH_DIR)/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef)
LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
STAMP := python3 $(FLOW_LIB)/stamp.py
SETUP_FILES := $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl $(SDC) $(TECH_OUT) $(ESTIMATE_HOOK) $(OPTIMIZE_HOOK)

.PHONY: all tech synth floorplan place cts global-route route eco final gds views signoff timing-shift early band-plan check-floorplan equiv power-sources lint bench model picture FORCE
all: place

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(STAMPS)/tech: FORCE
	@$(STAMP) $@ $(FLOW_LIB)/tech_setup.py $(KIT_FILES)
$(TECH_DIR)/tech.tcl: $(STAMPS)/tech
	python3 $(FLOW_LIB)/tech_setup.py --out $(TECH_DIR)

# synthesis
synth: $(BUILD)/synth.v
$(STAMPS)/synth: $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(FLOW_LIB)/margins.tcl $(BLOCK_DIR)/stage_margins.tsv $(BLOCK_DIR)/unit_sides.tsv $(SDC) $(TECH_OUT)
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	python3 $(BLOCK_DIR)/cell_counts.py $@ > $(BUILD)/reports/synth_units.txt
	@tail -1 $(BUILD)/reports/synth_units.txt

# floorplan, power grid and taps
floorplan: $(BUILD)/floorplan.odb
$(STAMPS)/floorplan: $(NETLIST) $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $(NETLIST) $(SETUP_FILES) $(FLOW_LIB)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl \
	  FLOW_MODE=$(FLOW_MODE)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(PNR) $(FLOW_LIB)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/floorplan.log || (rm -f $@; exit 1)
	@grep "^floorplan:" $(LOGS)/floorplan.log

# scan, placement and repair
place: $(BUILD)/place.odb
$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.def $(SETUP_FILES) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan_swap.tcl \
	  $(FLOW_LIB)/scan_stitch.tcl $(FLOW_LIB)/spare_cells.tcl $(FLOW_LIB)/macro_registers.tcl $(FLOW_LIB)/port_registers.tcl $(FLOW_LIB)/reset_tree.tcl $(FLOW_LIB)/cell_tally.tcl $(FLOW_LIB)/margins.tcl $(BLOCK_DIR)/stage_margins.tsv $(BLOCK_DIR)/unit_sides.tsv $(FLOW_LIB)/report.tcl $(FLOW_LIB)/reset_chains.tcl \
	  FLOW_MODE=$(FLOW_MODE)
$(BUILD)/place.odb: $(STAMPS)/place
	INPUT_DB=$(BUILD)/floorplan.odb $(PNR) $(FLOW_LIB)/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/place.log || (rm -f $@; exit 1)
	@cat $(BUILD)/reports/place_$(FLOW_MODE)_slack.txt

# clock trees and repair at both corners
cts: $(BUILD)/cts.odb
$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.def $(SETUP_FILES) $(FLOW_LIB)/cts.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_LIB)/cell_tally.tcl $(FLOW_LIB)/margins.tcl $(BLOCK_DIR)/stage_margins.tsv $(BLOCK_DIR)/unit_sides.tsv \
	  $(FLOW_LIB)/report.tcl $(FLOW_LIB)/reset_chains.tcl FLOW_MODE=$(FLOW_MODE)
$(BUILD)/cts.odb: $(STAMPS)/cts
	INPUT_DB=$(BUILD)/place.odb $(PNR) $(FLOW_LIB)/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/cts.log || (rm -f $@; exit 1)
	@INPUT_DB=$@ TREE_LEVELS=$(BUILD)/reports/cts_tree_levels.tsv $(PNR) $(FLOW_LIB)/tree_levels.tcl > $(LOGS)/cts_tree_levels.log 2>&1 \
	  || (tail -20 $(LOGS)/cts_tree_levels.log; rm -f $@; exit 1)
	@python3 $(FLOW_LIB)/tree_check.py --levels $(BUILD)/reports/cts_tree_levels.tsv $(CLOCK_LEVEL_CEILING:%=--ceiling %) \
	  $(CLOCK_INSERTION_CEILING:%=--insertion %) || (echo "clock tree: a tree is above its listed ceilings"; rm -f $@; exit 1)
	@cat $(BUILD)/reports/cts_$(FLOW_MODE)_slack.txt

# global routing, antennas and repair
global-route: $(BUILD)/global_route.odb
$(STAMPS)/global_route: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.def $(SETUP_FILES) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/route_check.py $(FLOW_LIB)/long_nets.tcl $(FLOW_LIB)/cell_tally.tcl $(FLOW_LIB)/margins.tcl $(BLOCK_DIR)/stage_margins.tsv $(BLOCK_DIR)/unit_sides.tsv $(FLOW_LIB)/report.tcl $(FLOW_LIB)/reset_chains.tcl \
	  FLOW_MODE=$(FLOW_MODE)
$(BUILD)/global_route.odb: $(STAMPS)/global_route
	INPUT_DB=$(BUILD)/cts.odb ROUTE_STEP=global $(PNR) $(FLOW_LIB)/route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/global_route.log || (rm -f $@; exit 1)
	@python3 $(FLOW_LIB)/route_check.py --log $(LOGS)/global_route.log --report $(BUILD)/reports/global_route_first.rpt \
	  --out $(BUILD)/reports/global_route_first.txt --ceiling $(FIRST_ROUTE_CEILING); status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "^first_route " signoff/pending; then true; \
	  elif [ $$status -ne 0 ]; then echo "global route: detailed routing waits for a first route without overflow, or one within the listed ceiling"; rm -f $@; exit 1; fi
	@cat $(BUILD)/reports/global_route_$(FLOW_MODE)_slack.txt

# detailed routing
route: $(BUILD)/route.odb
$(STAMPS)/route: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_route.def $(SETUP_FILES) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/long_nets.tcl FLOW_MODE=$(FLOW_MODE)
$(BUILD)/route.odb: $(STAMPS)/route
	INPUT_DB=$(BUILD)/global_route.odb ROUTE_STEP=detailed $(ROUTER) $(FLOW_LIB)/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	@grep "Number of violations" $(LOGS)/route.log | tail -1

# repair on extracted wires, in rounds of extraction and repair until nothing fails, then one more check
ECO_INPUT ?= $(BUILD)/route.odb
ECO_ROUNDS ?= 3
eco: $(BUILD)/eco.odb
$(STAMPS)/eco: $(ECO_INPUT) FORCE
	@$(STAMP) $@ $(ECO_INPUT:.odb=.def) $(SETUP_FILES) $(BLOCK_DIR)/eco.tcl $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/reset_chains.tcl $(FLOW_LIB)/long_nets.tcl $(REPAIR_HOOK) \
	  $(FLOW_LIB)/clock_network.tcl $(FLOW_LIB)/clock_insertion.tcl FLOW_MODE=$(FLOW_MODE) ECO_ROUNDS=$(ECO_ROUNDS) $(CLOCK_INSERTION_CEILING)
$(BUILD)/eco.odb: $(STAMPS)/eco
	@rm -f $(BUILD)/reports/eco_rounds.txt $(BUILD)/reports/eco_changes.txt $(LOGS)/eco_*.log
	@input=$(ECO_INPUT); for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  for corner in slow fast typical; do \
	    INPUT_DEF=$${input%.odb}.def VIEW_CORNER=$$corner SPEF_FILE=$(BUILD)/eco_$$corner.spef $(EXTRACT) $(FLOW_LIB)/extract.tcl \
	      > $(LOGS)/eco_extract_$${round}_$$corner.log 2>&1 || { tail -20 $(LOGS)/eco_extract_$${round}_$$corner.log; exit 1; }; \
	  done; \
	  INPUT_DB=$$input ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) CLOCK_INSERTION_CEILING="$(CLOCK_INSERTION_CEILING)" $(ROUTER) $(BLOCK_DIR)/eco.tcl \
	    > $(LOGS)/eco_$$round.log 2>&1 || { tail -20 $(LOGS)/eco_$$round.log; exit 1; }; \
	  grep "^eco:" $(LOGS)/eco_$$round.log; \
	  if grep -q "^eco: .*no change" $(LOGS)/eco_$$round.log; then break; fi; \
	  input=$(BUILD)/eco.odb; \
	done
	@touch $@
	@! $(UNMATCHED) $(LOGS)/eco_*.log || (rm -f $@; exit 1)
	@cat $(BUILD)/reports/eco_rounds.txt

# fill, supplies and the final database
final: $(BUILD)/final.odb
$(STAMPS)/final: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.def $(SETUP_FILES) $(FLOW_LIB)/final.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/reset_chains.tcl FLOW_MODE=$(FLOW_MODE)
$(BUILD)/final.odb: $(STAMPS)/final
	INPUT_DB=$(BUILD)/eco.odb $(PNR) $(FLOW_LIB)/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)
	@cat $(BUILD)/reports/final_$(FLOW_MODE)_slack.txt

# layout merged with the cells' and macros' own layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb $(FLOW_LIB)/stream_gds.py
	python3 $(FLOW_LIB)/stream_gds.py --top $(DESIGN) --def $(BUILD)/final.def --out $@ --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef) \
	  --cells $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(KIT)/sky130_sram_macros/gds/%.gds) \
	  > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

# hand-off views
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
EXTRACT := openroad -no_splash -no_init -exit
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
	@ls $(VIEWS)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# abstract, and the netlist with and without supply pins
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb $(FLOW_LIB)/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	INPUT_DB=$(BUILD)/final.odb VIEW_STEP=abstract VIEW_DIR=$(VIEWS) $(PNR) $(FLOW_LIB)/views.tcl > $(LOGS)/views_abstract.log 2>&1 \
	  || (tail -20 $(LOGS)/views_abstract.log; exit 1)

# parasitics by the extractor and rules that sign-off uses
$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final.odb $(FLOW_LIB)/extract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	INPUT_DEF=$(BUILD)/final.def VIEW_CORNER=$* SPEF_FILE=$@ $(EXTRACT) $(FLOW_LIB)/extract.tcl > $(LOGS)/extract_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/extract_$*.log; exit 1)

# timing models, each corner in a session of its own, from constraints without the slow library's driving cells
$(BUILD)/model.sdc: $(SDC)
	grep -v "^set_driving_cell" $(SDC) > $@
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(BUILD)/model.sdc $(FLOW_LIB)/views.tcl
	INPUT_DB=$(BUILD)/final.odb VIEW_STEP=model VIEW_CORNER=$* VIEW_DIR=$(VIEWS) SDC=$(BUILD)/model.sdc \
	  $(PNR) $(FLOW_LIB)/views.tcl > $(LOGS)/views_$*.log 2>&1 || (tail -20 $(LOGS)/views_$*.log; exit 1)

# each mode's constraints as applied, every value resolved
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) $(SDC) $(FLOW_LIB)/views.tcl
	INPUT_DB=$(BUILD)/final.odb VIEW_STEP=constraints VIEW_DIR=$(VIEWS) FLOW_MODE=$* \
	  $(PNR) $(FLOW_LIB)/views.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/views_sdc_$*.log; exit 1)

# whole sign-off on the routed layout, one run at a time (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff: gds views $(BENCH_DESIGN)
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; status=$$?; tail -3 $(LOGS)/signoff.log; \
	$(MAKE) -k check-route check-scan check-xprop check-correlation check-outline check-views check-margins check-reset-order check-clock-tree CHECK_NETLIST=$(BUILD)/views/$(DESIGN).v \
	  ROUTED_DB=$(BUILD)/final.odb ROUTED_SPEF=$(BUILD)/views/$(DESIGN)_slow.spef || status=1; exit $$status

# a change by metal only on a routed layout: two spare inverters wired in series into one net, then sign-off's frozen
# and equivalence checks of the result against the layout that it started from
TRIAL_DB ?= $(BUILD)/final.odb
TRIAL_DIR ?= $(BUILD)/spare_trial
TRIAL_START ?= $(TRIAL_DB:.odb=.def)
.PHONY: spare-trial spare-trial-check
spare-trial:
	@test -f $(TRIAL_DB) || (echo "spare-trial: no routed database $(TRIAL_DB)"; exit 1)
	@mkdir -p $(TRIAL_DIR)
	@rm -rf $(TRIAL_DIR)/spare_trial* $(TRIAL_DIR)/signoff
	INPUT_DB=$(TRIAL_DB) OUT_DIR=$(TRIAL_DIR) $(ROUTER) $(BLOCK_DIR)/spare_trial.tcl > $(TRIAL_DIR)/spare_trial.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/spare_trial.log; exit 1)
	@grep "^spare trial:" $(TRIAL_DIR)/spare_trial.log
	@$(MAKE) --no-print-directory spare-trial-check TRIAL_DIR=$(TRIAL_DIR) TRIAL_START=$(TRIAL_START)

# the trial's sign-off configuration is the block's own with the trial's layout and a [frozen] table. a config that
# still names the release layout would pass by comparing that layout with itself, so the rewrite is checked.
spare-trial-check:
	@test -f $(TRIAL_DIR)/spare_trial.def || (echo "spare-trial-check: no $(TRIAL_DIR)/spare_trial.def"; exit 1)
	@test -f $(TRIAL_START) || (echo "spare-trial-check: no start layout $(TRIAL_START)"; exit 1)
	sed -e 's#^def = "$$build/final.def"$$#def = "$(TRIAL_DIR)/spare_trial.def"#' signoff/$(DESIGN).toml > $(TRIAL_DIR)/$(DESIGN).toml
	@grep -qx 'def = "$(TRIAL_DIR)/spare_trial.def"' $(TRIAL_DIR)/$(DESIGN).toml \
	  || (echo "spare-trial-check: signoff/$(DESIGN).toml names no final.def to replace"; exit 1)
	printf '\n[frozen]\nstart = "%s"\nkeep = ["base_layers"]\nreason = "%s"\n' $(TRIAL_START) \
	  "a change by metal only: the cells and their places stay, spares are wired in" >> $(TRIAL_DIR)/$(DESIGN).toml
	signoff validate $(TRIAL_DIR)/$(DESIGN).toml
	signoff run $(TRIAL_DIR)/$(DESIGN).toml -D build=$(BUILD) --only frozen,equiv --out $(TRIAL_DIR)/signoff \
	  > $(TRIAL_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(TRIAL_DIR)/signoff.log; exit $$status

# the placed design timed in scan shift
timing-shift: $(BUILD)/place.odb
	INPUT_DB=$(BUILD)/place.odb FLOW_MODE=shift $(PNR) $(FLOW_LIB)/timing.tcl > $(LOGS)/timing_shift.log 2>&1 || (tail -20 $(LOGS)/timing_shift.log; exit 1)
	@cat $(BUILD)/reports/place_shift_slack.txt

# checks on the placed design
early: $(BUILD)/place.odb $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# each unit's area and nets to the macros' ports, the edges and the other units, from the floorplan's netlist
band-plan: $(BUILD)/floorplan.odb
	python3 $(BLOCK_DIR)/band_plan.py --def $(BUILD)/floorplan.def \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef)

check-floorplan: $(BUILD)/place.odb
	python3 $(BLOCK_DIR)/check_floorplan.py --def $(BUILD)/place.def --floorplan $(BUILD)/floorplan.def \
	  --chains $(BUILD)/scan_chains.txt --sdc $(SDC) --tech $(TECH_DIR)/tech.tcl \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef)

power-sources: $(BUILD)/floorplan.odb
	python3 $(FLOW_LIB)/power_sources.py $(BUILD)/floorplan.def --out signoff/$(DESIGN)_power.toml

equiv: $(BUILD)/place.odb
	$(EQUIV) $(BUILD)/equiv_place --scan $(BUILD)/place.v > $(LOGS)/equiv_place.log 2>&1 || (tail -5 $(LOGS)/equiv_place.log; exit 1)
	@grep "Verdict" $(LOGS)/equiv_place.log

picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -exit $(FLOW_LIB)/picture.tcl

# the routed block, small, for the README
picture-final: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/final_layout.png PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(FLOW_LIB)/picture.tcl

# rtl and testbench
lint:
	$(LINT) $(DESIGN) $(RTL_FILES)

# the released top-level bench stays as it is in tb/, and its later checks are patches in tb/patches that make applies
# to a copy. a patch that no longer applies exactly stops the build.
.PHONY: bench-sources
bench-sources: $(BENCH_DESIGN)
$(BENCH_DESIGN): $(wildcard tb/*.sv tb/models/*.sv) $(BENCH_PATCHES) design.json
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r tb $(BENCH_COPY)/
	set -e; for patch in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_COPY) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["bench"]["files"] = [f.replace("tb/", sys.argv[1] + "/tb/", 1) for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BENCH_COPY) $@

bench: $(BENCH_DESIGN)
	@mkdir -p $(LOGS)
	@set -e; python3 $(FLOW_LIB)/design_files.py plusargs | while read -r run; do \
	  echo "bench $$run"; \
	  $(SIM) peacock_tb $(RTL_FILES) $(shell python3 $(FLOW_LIB)/design_files.py bench $(BENCH_DESIGN)) $$run > $(LOGS)/bench_$${run#+test=}.log 2>&1 || { tail -20 $(LOGS)/bench_$${run#+test=}.log; exit 1; }; \
	  tail -1 $(LOGS)/bench_$${run#+test=}.log; \
	done

# unit benches, each from its own file list. a bench passes on exit 0 with its pass line and no error in the log,
# since a failed assertion in the RTL lets the run go on to the bench's own verdict. UNIT_RTL runs them on another
# copy of the RTL.
UNIT_BENCHES ?= $(notdir $(basename $(wildcard tb/units/*_tb.f)))
UNIT_RTL ?= rtl
UNITS := $(BUILD)/units
.PHONY: units
units:
	@mkdir -p $(UNITS)
	@status=0; for bench in $(UNIT_BENCHES); do \
	  sed "s#^rtl/#$(UNIT_RTL)/#" tb/units/$$bench.f > $(UNITS)/$$bench.f; \
	  timeout 600 $(SIM) $$bench -f $(UNITS)/$$bench.f > $(UNITS)/$$bench.log 2>&1; code=$$?; \
	  errors=$$($(SIM_ERRORS) $(UNITS)/$$bench.log | wc -l); \
	  if [ $$code -eq 0 ] && [ $$errors -eq 0 ] && grep -q "^$$bench PASS" $(UNITS)/$$bench.log; then \
	    grep "^$$bench PASS" $(UNITS)/$$bench.log; \
	  else \
	    echo "$$bench FAIL: exit $$code, $$errors errors in $(UNITS)/$$bench.log"; $(SIM_ERRORS) $(UNITS)/$$bench.log | head -5; \
	    status=1; \
	  fi; \
	done; exit $$status

-include model/Makefile.model

# the project's own checks beside sign-off
include tools/checks.mk
CHECK_NETLIST ?= $(BUILD)/final.v
ROUTED_DB ?= $(BUILD)/final.odb
ROUTED_SPEF ?= $(BUILD)/final.spef
OUTLINE_DB ?= $(BUILD)/floorplan.odb
.PHONY: check-scan check-xprop check-correlation check-outline check-views check-margins check-route

# the first global route of the layout, held to the tracks: no overflow and no gcell edge over its tracks, and the
# tracks over against the listed ceiling
check-route:
	python3 $(FLOW_LIB)/route_check.py --log $(LOGS)/global_route.log --report $(BUILD)/reports/global_route_first.rpt \
	  --out $(BUILD)/reports/global_route_first.txt --ceiling $(FIRST_ROUTE_CEILING)

check-scan:
	@test -f $(CHECK_NETLIST) || (echo "check-scan: no netlist $(CHECK_NETLIST)"; exit 1)
	@mkdir -p $(LOGS)
	timeout 1200 $(GATE_SIM) scan_shift_tb $(MACRO_MODELS) $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv \
	  +chains=$(BUILD)/scan_chains.txt > $(LOGS)/check_scan.log 2>&1 || (tail -20 $(LOGS)/check_scan.log; exit 1)
	@grep -E "^(chain|scan shift)" $(LOGS)/check_scan.log

check-xprop:
	@test -f $(CHECK_NETLIST) || (echo "check-xprop: no netlist $(CHECK_NETLIST)"; exit 1)
	@mkdir -p $(LOGS)
	timeout 1200 $(GATE_SIM) xprop_tb $(MACRO_MODELS) $(CHECK_NETLIST) tests/xprop/xprop_tb.sv \
	  > $(LOGS)/check_xprop.log 2>&1 || (tail -20 $(LOGS)/check_xprop.log; exit 1)
	@grep "^xprop" $(LOGS)/check_xprop.log

check-correlation:
	@test -f $(ROUTED_DB) && test -f $(ROUTED_SPEF) && test -f $(BUILD)/global_route.guide \
	  || (echo "check-correlation: needs $(ROUTED_DB), $(ROUTED_SPEF) and $(BUILD)/global_route.guide"; exit 1)
	@mkdir -p $(BUILD)/correlation $(LOGS)
	@rm -f $(BUILD)/correlation/*.tsv
	@set -e; for stage in placement global_route extracted; do \
	  INPUT_DB=$(ROUTED_DB) SPEF_FILE=$(ROUTED_SPEF) GUIDE_FILE=$(BUILD)/global_route.guide CORRELATION_STAGE=$$stage \
	    CORRELATION_FILE=$(BUILD)/correlation/$$stage.tsv timeout 1800 $(PNR) tests/correlation/net_delays.tcl \
	    > $(LOGS)/correlation_$$stage.log 2>&1 || { tail -20 $(LOGS)/correlation_$$stage.log; exit 1; }; \
	  tail -1 $(LOGS)/correlation_$$stage.log; \
	done
	python3 tests/correlation/check_correlation.py --placement $(BUILD)/correlation/placement.tsv \
	  --global-route $(BUILD)/correlation/global_route.tsv --extracted $(BUILD)/correlation/extracted.tsv \
	  --before $(BUILD)/global_route.def --after $(ROUTED_DB:.odb=.def) > $(BUILD)/correlation/report.txt; \
	  status=$$?; cat $(BUILD)/correlation/report.txt; exit $$status

check-outline:
	@mkdir -p $(BUILD)/reports
	@rm -f $(BUILD)/reports/outline.txt
	INPUT_DB=$(OUTLINE_DB) OUTLINE_REPORT=$(BUILD)/reports/outline.txt timeout 600 $(PNR) tests/outline/outline.tcl \
	  > $(LOGS)/check_outline.log 2>&1 || (tail -20 $(LOGS)/check_outline.log; exit 1)
	python3 tests/outline/check_outline.py $(BUILD)/reports/outline.txt

# the views against the layout, and each corner's model against the block's own port timing on that corner's SPEF
VIEW_CHECKS := $(BUILD)/check_views
check-views:
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	@rm -f $(VIEW_CHECKS)/*
	@set -e; for corner in $(VIEW_CORNERS); do for subject in block model; do \
	  echo "port timing: $$subject at $$corner"; \
	  VIEW_SOURCE=$$subject VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) timeout 900 $(PNR) \
	    tests/views/port_timing.tcl > $(LOGS)/check_views_$${subject}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/check_views_$${subject}_$$corner.log; exit 1; }; \
	done; done
	@set -e; for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) timeout 900 $(PNR) tests/views/read_constraints.tcl \
	    > $(LOGS)/check_views_$$mode.log 2>&1 || { tail -20 $(LOGS)/check_views_$$mode.log; exit 1; }; \
	  cat $(VIEW_CHECKS)/constraints_$$mode.txt; \
	done
	python3 tests/views/check_views.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final.def \
	  --netlist $(VIEWS)/$(DESIGN).v --pg-netlist $(VIEWS)/$(DESIGN)_pg.v --constraints $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
	  --timing $(foreach corner,$(VIEW_CORNERS),$(corner):$(VIEW_CHECKS)/block_$(corner).tsv:$(VIEW_CHECKS)/model_$(corner).tsv)

# the fall of every peer view ahead of the toggles that the same reset clears, each corner in a session of its own
# RESET_ORDER_STAGE=placed times a placed ROUTED_DB on estimated wires and ideal clocks, for a trial before routing.
RESET_ORDER := $(BUILD)/reset_order
RESET_ORDER_STAGE ?= routed
RESET_ORDER_PARASITICS := $(if $(filter placed,$(RESET_ORDER_STAGE)),placement,extracted)
.PHONY: check-reset-order
check-reset-order: $(TECH_DIR)/tech.tcl
	@test -f $(ROUTED_DB) || (echo "check-reset-order: no database $(ROUTED_DB)"; exit 1)
	@mkdir -p $(RESET_ORDER) $(LOGS)
	@rm -f $(RESET_ORDER)/*.tsv
	@set -e; for corner in $(VIEW_CORNERS); do \
	  INPUT_DB=$(ROUTED_DB) SPEF_FILE=$(VIEWS)/$(DESIGN)_$$corner.spef RESET_ORDER_STAGE=$(RESET_ORDER_STAGE) \
	    RESET_ORDER_CORNER=$$corner RESET_ORDER_FILE=$(RESET_ORDER)/$$corner.tsv timeout 900 $(PNR) tests/reset_order/reset_order.tcl \
	    > $(LOGS)/reset_order_$$corner.log 2>&1 || { tail -20 $(LOGS)/reset_order_$$corner.log; exit 1; }; \
	  tail -1 $(LOGS)/reset_order_$$corner.log; \
	done
	python3 tests/reset_order/check_reset_order.py --crossings $(SIGNOFF_CONFIG) --parasitics $(RESET_ORDER_PARASITICS) \
	  --rows $(foreach corner,$(VIEW_CORNERS),$(corner):$(RESET_ORDER)/$(corner).tsv)

MARGIN_TIMING ?= build/signoff/$(DESIGN)/timing/func
MARGIN_INPUT ?= $(BUILD)
MARGINS ?= $(BUILD)/margins
.PHONY: check-margins test-margins

# every endpoint's slack at synthesis, placement and clock tree against its sign-off slack
# MARGIN_INPUT and MARGIN_TIMING can name another layout's build and sign-off timing, which are only read.
check-margins:
	@mkdir -p $(MARGINS) $(LOGS)
	@rm -f $(MARGINS)/*.tsv
	MARGIN_STAGE=synthesis NETLIST=$(MARGIN_INPUT)/synth.v SLACK_FILE=$(MARGINS)/synthesis.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_synthesis.log 2>&1 || (tail -20 $(LOGS)/margins_synthesis.log; exit 1)
	MARGIN_STAGE=placement INPUT_DB=$(MARGIN_INPUT)/place.odb SLACK_FILE=$(MARGINS)/placement.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_placement.log 2>&1 || (tail -20 $(LOGS)/margins_placement.log; exit 1)
	MARGIN_STAGE=clock_tree INPUT_DB=$(MARGIN_INPUT)/cts.odb SLACK_FILE=$(MARGINS)/clock_tree.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_clock_tree.log 2>&1 || (tail -20 $(LOGS)/margins_clock_tree.log; exit 1)
	python3 tests/margins/check_margins.py --margins $(BLOCK_DIR)/stage_margins.tsv --sides $(BLOCK_DIR)/unit_sides.tsv \
	  --stage-dir $(MARGINS) --signoff-slow $(MARGIN_TIMING)/ss_100C_1v60/sta.tsv \
	  --signoff-fast $(MARGIN_TIMING)/ff_n40C_1v95/sta.tsv --propose $(MARGINS)/proposed.tsv

# clock trees of the routed layout, each corner in a session of its own on its extracted parasitics
CLOCK_SPEF_DIR ?= $(VIEWS)
CLOCK_CORNERS := slow typical
.PHONY: clock-plan clock-report area-report power-report stage-tally
# the placement figures behind the clock tree plan
clock-plan: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(BUILD)/reports/clock_plan.tsv
	INPUT_DB=$(BUILD)/place.odb CLOCK_PLAN=$(BUILD)/reports/clock_plan.tsv timeout 600 $(PNR) $(FLOW_LIB)/clock_plan.tcl \
	  > $(LOGS)/clock_plan.log 2>&1 || (tail -20 $(LOGS)/clock_plan.log; exit 1)
	@column -t $(BUILD)/reports/clock_plan.tsv

clock-report: $(TECH_DIR)/tech.tcl
	@test -f $(ROUTED_DB) || (echo "clock-report: no routed database $(ROUTED_DB)"; exit 1)
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(BUILD)/reports/clock_tree*
	@set -e; for corner in $(CLOCK_CORNERS); do \
	  spef=$(CLOCK_SPEF_DIR)/$(DESIGN)_$$corner.spef; \
	  test -f $$spef || { echo "clock-report: no $$spef"; exit 1; }; \
	  INPUT_DB=$(ROUTED_DB) SPEF_FILE=$$spef CLOCK_CORNER=$$corner CLOCK_FIGURES=$(BUILD)/reports/clock_tree_$$corner.tsv \
	    timeout 900 $(PNR) $(FLOW_LIB)/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	done
	python3 $(FLOW_LIB)/clock_table.py --slow $(BUILD)/reports/clock_tree_slow.tsv --typical $(BUILD)/reports/clock_tree_typical.tsv \
	  --title "clock trees of $(ROUTED_DB) on $(CLOCK_SPEF_DIR)/$(DESIGN)_{slow,typical}.spef, rising edge, derates off but where named" \
	  --out $(BUILD)/reports/clock_tree.txt
	@cat $(BUILD)/reports/clock_tree.txt

# the routed clock trees against the listed ceilings on cell levels and on the latest register arrival at the slow
# corner, from the clock report's figures
.PHONY: check-clock-tree
check-clock-tree: clock-report
	python3 $(FLOW_LIB)/tree_check.py --figures $(BUILD)/reports/clock_tree_slow.tsv $(CLOCK_LEVEL_CEILING:%=--ceiling %) \
	  $(CLOCK_INSERTION_CEILING:%=--insertion %)

# the worst slew on the macros' address and mask buses at each corner, against the macros' own limit
MACRO_PIN_CORNERS := slow typical fast
.PHONY: macro-pin-report
macro-pin-report: $(TECH_DIR)/tech.tcl
	@test -f $(ROUTED_DB) || (echo "macro-pin-report: no routed database $(ROUTED_DB)"; exit 1)
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(BUILD)/reports/macro_pins_*.tsv $(BUILD)/reports/macro_pins.txt
	@set -e; for corner in $(MACRO_PIN_CORNERS); do \
	  spef=$(CLOCK_SPEF_DIR)/$(DESIGN)_$$corner.spef; \
	  test -f $$spef || { echo "macro-pin-report: no $$spef"; exit 1; }; \
	  INPUT_DB=$(ROUTED_DB) SPEF_FILE=$$spef SLEW_CORNER=$$corner SLEW_FILE=$(BUILD)/reports/macro_pins_$$corner.tsv \
	    timeout 900 $(PNR) $(FLOW_LIB)/macro_pin_slew.tcl > $(LOGS)/macro_pins_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/macro_pins_$$corner.log; exit 1; }; \
	done
	python3 $(FLOW_LIB)/macro_pin_table.py $(MACRO_PIN_CORNERS:%=$(BUILD)/reports/macro_pins_%.tsv) > $(BUILD)/reports/macro_pins.txt
	@cat $(BUILD)/reports/macro_pins.txt

# cell area by kind on the routed layout
area-report: $(TECH_DIR)/tech.tcl
	@test -f $(ROUTED_DB) || (echo "area-report: no routed database $(ROUTED_DB)"; exit 1)
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(BUILD)/reports/area_by_kind.txt
	INPUT_DB=$(ROUTED_DB) AREA_REPORT=$(BUILD)/reports/area_by_kind.txt timeout 600 $(PNR) $(FLOW_LIB)/area_report.tcl \
	  > $(LOGS)/area_report.log 2>&1 || (tail -20 $(LOGS)/area_report.log; exit 1)
	@cat $(BUILD)/reports/area_by_kind.txt

# cells, area, buffers and hold delays in each stage's database, in stage order
STAGE_TALLY_DBS := floorplan place cts global_route route eco final
.PHONY: stage-tally
stage-tally:
	@mkdir -p $(BUILD)/stage_tally/reports $(BUILD)/reports $(LOGS)
	@rm -f $(BUILD)/stage_tally/reports/cell_tally.txt
	@set -e; for stage in $(STAGE_TALLY_DBS); do \
	  OUT_DIR=$(BUILD)/stage_tally STAGE_DB=$(BUILD)/$$stage.odb timeout 600 $(PNR) $(FLOW_LIB)/stage_tally.tcl \
	    > $(LOGS)/stage_tally_$$stage.log 2>&1 || { tail -5 $(LOGS)/stage_tally_$$stage.log; exit 1; }; \
	done
	@mv $(BUILD)/stage_tally/reports/cell_tally.txt $(BUILD)/reports/stage_tally.txt
	@cat $(BUILD)/reports/stage_tally.txt

# power in the workload by group, from sign-off's power results
POWER_DIR ?= build/signoff/$(DESIGN)/power
power-report:
	@test -f $(POWER_DIR)/instances.tsv && test -f $(POWER_DIR)/clocks.log \
	  || (echo "power-report: no instances.tsv and clocks.log in $(POWER_DIR)"; exit 1)
	@mkdir -p $(BUILD)/reports
	python3 $(FLOW_LIB)/power_groups.py $(POWER_DIR) --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) \
	  --out $(BUILD)/reports/power_groups.txt

# the margin check on its own small cases, good and bad
test-margins:
	python3 -m pytest -q tests/margins

# continuous integration: the model tests and the views check's own cases, the bench with its coverage and mutants,
# the flow through placement, equivalence of the placed netlist, the early sign-off of the placed design and the
# floorplan check
.PHONY: ci
ci:
	python3 -m pytest -q tests/test_model.py tests/test_views.py tests/test_spares.py tests/margins tests/route tests/reset_order tests/clock_tree
	$(MAKE) units
	$(MAKE) bench-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) equiv early check-floorplan
