include tools/tools.mk

DESIGN := peacock
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TECH_DIR := build/tech
export OUT_DIR := $(BUILD)
export SDC := constraints/peacock.sdc
export FLOW_MODE ?= func
export NETLIST ?= $(BUILD)/synth.v
export RTL_FILES := $(shell python3 flow/design_files.py rtl)
MACRO_MODELS := $(shell python3 flow/design_files.py models)

KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_FILES := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_FILES += $(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef) $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
KIT_FILES += $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
TECH_OUT := $(TECH_DIR)/tech.tcl $(TECH_DIR)/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef) $(SRAMS:%=$(TECH_DIR)/sram/%_TT_1p8V_25C.lib)
LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAMS:%=$(TECH_DIR)/sram/%_TT_1p8V_25C.lib)
STAMP := python3 flow/stamp.py

.PHONY: all tech synth floorplan place cts global-route route final gds views signoff timing-shift early check-floorplan equiv power-sources lint bench model picture FORCE
all: place

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(STAMPS)/tech: FORCE
	@$(STAMP) $@ flow/tech_setup.py $(KIT_FILES)
$(TECH_DIR)/tech.tcl: $(STAMPS)/tech
	python3 flow/tech_setup.py --out $(TECH_DIR)

# synthesis
synth: $(BUILD)/synth.v
$(STAMPS)/synth: $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl flow/margins.tcl flow/stage_margins.tsv $(SDC) $(TECH_OUT)
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	python3 flow/cell_counts.py $@ > $(BUILD)/reports/synth_units.txt
	@tail -1 $(BUILD)/reports/synth_units.txt

# floorplan, power grid and taps
floorplan: $(BUILD)/floorplan.odb
$(STAMPS)/floorplan: $(NETLIST) $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/floorplan.log || (rm -f $@; exit 1)
	@grep "^floorplan:" $(LOGS)/floorplan.log

# scan, placement and repair
place: $(BUILD)/place.odb
$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.def flow/setup.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/macro_registers.tcl flow/margins.tcl flow/stage_margins.tsv flow/report.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/place.odb: $(STAMPS)/place
	INPUT_DB=$(BUILD)/floorplan.odb $(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/place.log || (rm -f $@; exit 1)
	@cat $(BUILD)/reports/place_$(FLOW_MODE)_slack.txt

# clock trees and repair at both corners
cts: $(BUILD)/cts.odb
$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.def flow/setup.tcl flow/cts.tcl flow/margins.tcl flow/stage_margins.tsv flow/report.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/cts.odb: $(STAMPS)/cts
	INPUT_DB=$(BUILD)/place.odb $(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/cts.log || (rm -f $@; exit 1)
	@cat $(BUILD)/reports/cts_$(FLOW_MODE)_slack.txt

# global routing, antennas and repair
global-route: $(BUILD)/global_route.odb
$(STAMPS)/global_route: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.def flow/setup.tcl flow/route.tcl flow/margins.tcl flow/stage_margins.tsv flow/report.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/global_route.odb: $(STAMPS)/global_route
	INPUT_DB=$(BUILD)/cts.odb ROUTE_STEP=global $(PNR) flow/route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	@! $(UNMATCHED) $(LOGS)/global_route.log || (rm -f $@; exit 1)
	@cat $(BUILD)/reports/global_route_$(FLOW_MODE)_slack.txt

# detailed routing
route: $(BUILD)/route.odb
$(STAMPS)/route: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_route.def flow/setup.tcl flow/route.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/route.odb: $(STAMPS)/route
	INPUT_DB=$(BUILD)/global_route.odb ROUTE_STEP=detailed $(ROUTER) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	INPUT_DB=$(BUILD)/route.odb ROUTE_STEP=extract $(PNR) flow/route.tcl > $(LOGS)/route_extract.log 2>&1 || (tail -20 $(LOGS)/route_extract.log; exit 1)
	INPUT_DB=$(BUILD)/route.odb ROUTE_STEP=repair $(ROUTER) flow/route.tcl > $(LOGS)/route_repair.log 2>&1 || (tail -20 $(LOGS)/route_repair.log; exit 1)

# fill, supplies and the final database
final: $(BUILD)/final.odb
$(STAMPS)/final: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.def flow/setup.tcl flow/final.tcl flow/report.tcl $(SDC) $(TECH_OUT) FLOW_MODE=$(FLOW_MODE)
$(BUILD)/final.odb: $(STAMPS)/final
	INPUT_DB=$(BUILD)/route.odb $(PNR) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)
	@cat $(BUILD)/reports/final_$(FLOW_MODE)_slack.txt

# layout merged with the cells' and macros' own layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(BUILD)/final.def --out $@ --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef) \
	  --cells $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(KIT)/sky130_sram_macros/gds/%.gds) \
	  > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

# hand-off views, each corner in a session of its own
views: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/views
	grep -v "^set_driving_cell" $(SDC) > $(BUILD)/views/peacock_views.sdc
	for corner in slow typical fast; do \
	  INPUT_DB=$(BUILD)/final.odb VIEW_CORNER=$$corner SDC=$(BUILD)/views/peacock_views.sdc FLOW_SDC=$(SDC) \
	    $(PNR) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(BUILD)/views

# whole sign-off on the routed layout, one run at a time (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff: gds views
	@mkdir -p $(LOGS)
	signoff run signoff/peacock.toml -D build=$(BUILD) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; status=$$?; tail -3 $(LOGS)/signoff.log; \
	$(MAKE) -k check-scan check-xprop check-correlation check-outline check-margins CHECK_NETLIST=$(BUILD)/views/peacock.v \
	  ROUTED_DB=$(BUILD)/final.odb ROUTED_SPEF=$(BUILD)/views/peacock_slow.spef || status=1; exit $$status

# the placed design timed in scan shift
timing-shift: $(BUILD)/place.odb
	INPUT_DB=$(BUILD)/place.odb FLOW_MODE=shift $(PNR) flow/timing.tcl > $(LOGS)/timing_shift.log 2>&1 || (tail -20 $(LOGS)/timing_shift.log; exit 1)
	@cat $(BUILD)/reports/place_shift_slack.txt

# checks on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/peacock.toml --early $(BUILD)/place.def

check-floorplan: $(BUILD)/place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/place.def --floorplan $(BUILD)/floorplan.def \
	  --chains $(BUILD)/scan_chains.txt --sdc $(SDC) --tech $(TECH_DIR)/tech.tcl \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAMS:%=$(TECH_DIR)/sram/%.lef)

power-sources: $(BUILD)/floorplan.odb
	python3 flow/power_sources.py $(BUILD)/floorplan.def --out signoff/peacock_power.toml

equiv: $(BUILD)/place.odb
	$(EQUIV) $(BUILD)/equiv_place --scan $(BUILD)/place.v > $(LOGS)/equiv_place.log 2>&1 || (tail -5 $(LOGS)/equiv_place.log; exit 1)
	@grep "Verdict" $(LOGS)/equiv_place.log

picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# the routed block, small, for the README
picture-final: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/final_layout.png PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl

# rtl and testbench
lint:
	$(LINT) $(DESIGN) $(RTL_FILES)

bench:
	@mkdir -p $(LOGS)
	@set -e; python3 flow/design_files.py plusargs | while read -r run; do \
	  echo "bench $$run"; \
	  $(SIM) peacock_tb $(RTL_FILES) $(shell python3 flow/design_files.py bench) $$run > $(LOGS)/bench_$${run#+test=}.log 2>&1 || { tail -20 $(LOGS)/bench_$${run#+test=}.log; exit 1; }; \
	  tail -1 $(LOGS)/bench_$${run#+test=}.log; \
	done

-include model/Makefile.model

# the project's own checks beside sign-off
include tools/checks.mk
CHECK_NETLIST ?= $(BUILD)/final.v
CORRELATION_DB ?= $(firstword $(wildcard $(BUILD)/global_route.odb) $(BUILD)/place.odb)
ROUTED_DB ?= $(BUILD)/final.odb
ROUTED_SPEF ?= $(BUILD)/final.spef
OUTLINE_DB ?= $(BUILD)/floorplan.odb
MARGIN_TIMING ?= build/signoff/$(DESIGN)/timing/func
.PHONY: check-scan check-xprop check-correlation check-outline check-margins test-margins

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
	@mkdir -p $(BUILD)/correlation $(LOGS)
	@rm -f $(BUILD)/correlation/*.tsv
	INPUT_DB=$(CORRELATION_DB) CORRELATION_DIR=$(BUILD)/correlation CORRELATION_STAGES="placement global_route" \
	  timeout 1800 $(PNR) tests/correlation/net_delays.tcl > $(LOGS)/correlation.log 2>&1 || (tail -20 $(LOGS)/correlation.log; exit 1)
	@if [ -f $(ROUTED_DB) ] && [ -f $(ROUTED_SPEF) ]; then \
	  INPUT_DB=$(ROUTED_DB) SPEF_FILE=$(ROUTED_SPEF) CORRELATION_DIR=$(BUILD)/correlation CORRELATION_STAGES=extracted \
	    timeout 1800 $(PNR) tests/correlation/net_delays.tcl > $(LOGS)/correlation_extracted.log 2>&1 \
	    || { tail -20 $(LOGS)/correlation_extracted.log; exit 1; }; \
	fi
	python3 tests/correlation/check_correlation.py --placement $(BUILD)/correlation/placement.tsv \
	  --global-route $(BUILD)/correlation/global_route.tsv --extracted $(BUILD)/correlation/extracted.tsv

check-outline:
	@mkdir -p $(BUILD)/reports
	@rm -f $(BUILD)/reports/outline.txt
	INPUT_DB=$(OUTLINE_DB) OUTLINE_REPORT=$(BUILD)/reports/outline.txt timeout 600 $(PNR) tests/outline/outline.tcl \
	  > $(LOGS)/check_outline.log 2>&1 || (tail -20 $(LOGS)/check_outline.log; exit 1)
	python3 tests/outline/check_outline.py $(BUILD)/reports/outline.txt

# every endpoint's slack at synthesis, placement and clock tree against its sign-off slack
check-margins:
	@mkdir -p $(BUILD)/margins $(LOGS)
	@rm -f $(BUILD)/margins/*.tsv
	MARGIN_STAGE=synthesis NETLIST=$(BUILD)/synth.v SLACK_FILE=$(BUILD)/margins/synthesis.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_synthesis.log 2>&1 || (tail -20 $(LOGS)/margins_synthesis.log; exit 1)
	MARGIN_STAGE=placement INPUT_DB=$(BUILD)/place.odb SLACK_FILE=$(BUILD)/margins/placement.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_placement.log 2>&1 || (tail -20 $(LOGS)/margins_placement.log; exit 1)
	MARGIN_STAGE=clock_tree INPUT_DB=$(BUILD)/cts.odb SLACK_FILE=$(BUILD)/margins/clock_tree.tsv \
	  timeout 600 $(PNR) tests/margins/endpoint_slacks.tcl > $(LOGS)/margins_clock_tree.log 2>&1 || (tail -20 $(LOGS)/margins_clock_tree.log; exit 1)
	python3 tests/margins/check_margins.py --margins flow/stage_margins.tsv --stage-dir $(BUILD)/margins \
	  --signoff-slow $(MARGIN_TIMING)/ss_100C_1v60/sta.tsv --signoff-fast $(MARGIN_TIMING)/ff_n40C_1v95/sta.tsv \
	  --propose $(BUILD)/margins/proposed.tsv

# the margin check on its own small cases, good and bad
test-margins:
	python3 -m pytest -q tests/margins

# continuous integration: the model tests and the margin check's own cases, the bench with its coverage and mutants,
# the flow through placement, equivalence of the placed netlist, the early sign-off of the placed design and the
# floorplan check
.PHONY: ci
ci:
	python3 -m pytest -q tests/test_model.py tests/margins
	signoff run signoff/peacock.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) equiv early check-floorplan
