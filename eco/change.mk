# release 1.4: sticky loss-of-sync bits in STATUS, made by metal only on the release 1.3 layout
# rtl/ and tb/ stay as released. the change's sources are patched copies under $(CHANGE), rebuilt whenever a patch
# or a source changes, and a patch that no longer applies exactly stops the build.
CHANGE := $(BUILD)/change
CHANGE_RTL_PATCHES := eco/core_registers.patch
CHANGE_BENCH_PATCHES := $(wildcard eco/peacock_tb.patch)
CHANGE_SOURCES := $(CHANGE)/sources.stamp
CHANGE_RTL_FILES = $(RTL_FILES:rtl/%=$(CHANGE)/rtl/%)
CHANGE_BENCH_FILES = $(patsubst tb/%,$(CHANGE)/tb/%,$(shell python3 $(FLOW_LIB)/design_files.py bench))
CHANGE_DESIGN := $(CHANGE)/design.json

.PHONY: change-sources
change-sources: $(CHANGE_SOURCES)
$(CHANGE_SOURCES): $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(CHANGE_RTL_PATCHES) $(CHANGE_BENCH_PATCHES) design.json eco/change.mk
	rm -rf $(CHANGE)/rtl $(CHANGE)/tb
	mkdir -p $(CHANGE)
	cp -r rtl tb $(CHANGE)/
	set -e; for patch in $(CHANGE_RTL_PATCHES) $(CHANGE_BENCH_PATCHES); do \
	  patch -d $(CHANGE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]]; \
	  d["bench"]["files"] = [f.replace("tb/", sys.argv[1] + "/tb/", 1) for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(CHANGE) $(CHANGE_DESIGN)
	touch $@

# the patched RTL synthesized on its own, the reference of the equivalence check
CHANGE_SYNTH := $(CHANGE)/synth
.PHONY: change-synth
change-synth: $(CHANGE_SYNTH)/synth.v
$(CHANGE_SYNTH)/synth.v: $(CHANGE_SOURCES) $(TECH_DIR)/tech.tcl FORCE
	@mkdir -p $(CHANGE_SYNTH)/reports
	$(MAKE) --no-print-directory synth BUILD=$(CHANGE_SYNTH) RTL_FILES="$(CHANGE_RTL_FILES)"

# the change by metal only on the routed release 1.3 database
CHANGE_LAYOUT := $(CHANGE)/layout
.PHONY: change-layout
change-layout: $(CHANGE_LAYOUT)/final.odb
$(CHANGE)/stamps/layout: $(BUILD)/final.odb FORCE
	@mkdir -p $(CHANGE)/stamps
	@$(STAMP) $@ $(BUILD)/final.def $(BUILD)/scan_chains.txt $(SETUP_FILES) $(BLOCK_DIR)/sync_lost_eco.tcl $(FLOW_LIB)/long_nets.tcl \
	  $(FLOW_LIB)/splice_def.py $(FLOW_LIB)/def_database.tcl $(FLOW_LIB)/quiet_route.py
# the change is wired and its nets routed on the release database, then spliced into the release DEF, from which
# the changed database is read
$(CHANGE_LAYOUT)/final.odb: $(CHANGE)/stamps/layout
	@mkdir -p $(CHANGE_LAYOUT)/logs
	@rm -f $(CHANGE_LAYOUT)/final.* $(CHANGE_LAYOUT)/routed_touched.def
	INPUT_DB=$(BUILD)/final.odb CHANGE_DIR=$(CHANGE_LAYOUT) CHAINS_IN=$(BUILD)/scan_chains.txt \
	  $(ROUTER) $(BLOCK_DIR)/sync_lost_eco.tcl > $(CHANGE_LAYOUT)/logs/sync_lost_eco.log 2>&1 \
	  || (tail -20 $(CHANGE_LAYOUT)/logs/sync_lost_eco.log; exit 1)
	@! $(UNMATCHED) $(CHANGE_LAYOUT)/logs/sync_lost_eco.log
	@grep "^sync lost change:" $(CHANGE_LAYOUT)/logs/sync_lost_eco.log
	python3 $(FLOW_LIB)/splice_def.py --start $(BUILD)/final.def --routed $(CHANGE_LAYOUT)/routed_touched.def \
	  --nets $(CHANGE_LAYOUT)/touched_nets.tsv --out $(CHANGE_LAYOUT)/final.def
	INPUT_DEF=$(CHANGE_LAYOUT)/final.def OUTPUT_DB=$(CHANGE_LAYOUT)/final.odb OUTPUT_VERILOG=$(CHANGE_LAYOUT)/final.v \
	  $(PNR) $(FLOW_LIB)/def_database.tcl > $(CHANGE_LAYOUT)/logs/def_database.log 2>&1 \
	  || (tail -20 $(CHANGE_LAYOUT)/logs/def_database.log; rm -f $@; exit 1)

# the base layout must be release 1.3's exactly, since the change is made on it
RELEASE_13_DEF_SHA256 := 24880e6c4753386519da2cca8a91d9d95fbe7c2a2be103f7ac8b3c390471df2a
.PHONY: change-base
change-base: $(BUILD)/final.odb
	@echo "$(RELEASE_13_DEF_SHA256)  $(BUILD)/final.def" | sha256sum --check --quiet \
	  || (echo "change-base: $(BUILD)/final.def is not release 1.3's ($(RELEASE_13_DEF_SHA256))"; exit 1)
	@echo "change-base: $(BUILD)/final.def is release 1.3's, SHA-256 $(RELEASE_13_DEF_SHA256)"

# hand-off views of the changed layout, by the block's own rules on the change's folder. the changed database is
# marked old there, so that those rules never try to lay it out again.
.PHONY: change-views
change-views: $(CHANGE_LAYOUT)/views.stamp
$(CHANGE_LAYOUT)/views.stamp: $(CHANGE_LAYOUT)/final.odb
	rm -rf $(CHANGE_LAYOUT)/views $(CHANGE_LAYOUT)/final.gds $(CHANGE_LAYOUT)/model.sdc
	$(MAKE) --no-print-directory gds views BUILD=$(CHANGE_LAYOUT) -o $(CHANGE_LAYOUT)/final.odb
	touch $@

# sign-off of release 1.4 on its own configuration (SIGNOFF_ARGS=--record or --release), then the project's own
# checks that apply to a change by metal only. the first global route, the estimate correlation and the stage
# margins judge the flow's own stages, which the change does not run: they stay with the base layout.
CHANGE_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
.PHONY: eco-signoff change-checks change-ceiling
eco-signoff: change-base change-synth change-views change-ceiling
	@mkdir -p $(CHANGE)/logs
	signoff run $(CHANGE_SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) > $(CHANGE)/logs/signoff.log 2>&1; status=$$?; \
	tail -3 $(CHANGE)/logs/signoff.log; \
	$(MAKE) --no-print-directory change-checks || status=1; exit $$status

change-checks:
	$(MAKE) --no-print-directory -k check-scan check-xprop check-outline check-views BUILD=$(CHANGE_LAYOUT) \
	  -o $(CHANGE_LAYOUT)/final.odb CHECK_NETLIST=$(CHANGE_LAYOUT)/views/$(DESIGN).v OUTLINE_DB=$(CHANGE_LAYOUT)/final.odb

# slack and slew through every touched net before and after the change, each corner in a session of its own on the
# layout's extracted parasitics
CHANGE_PATHS := $(CHANGE)/paths
.PHONY: change-paths
change-paths: $(CHANGE_LAYOUT)/final.odb
	@test -f $(CHANGE_LAYOUT)/views/$(DESIGN)_fast.spef && test -f $(VIEWS)/$(DESIGN)_fast.spef \
	  || (echo "change-paths: needs the views of the release layout and of the change"; exit 1)
	@mkdir -p $(CHANGE_PATHS)
	@rm -f $(CHANGE_PATHS)/*.tsv
	@set -e; for side in before after; do \
	  if [ $$side = before ]; then layout=$(BUILD); else layout=$(CHANGE_LAYOUT); fi; \
	  for mode in func shift; do for corner in slow fast; do \
	    INPUT_DB=$$layout/final.odb FLOW_MODE=$$mode SLACK_CORNER=$$corner SPEF_FILE=$$layout/views/$(DESIGN)_$$corner.spef \
	      NETS_FILE=$(CHANGE_LAYOUT)/touched_nets.tsv SLACK_FILE=$(CHANGE_PATHS)/$${side}_$${mode}_$$corner.tsv \
	      timeout 900 $(PNR) $(FLOW_LIB)/net_slack.tcl > $(CHANGE_PATHS)/$${side}_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(CHANGE_PATHS)/$${side}_$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	done
	python3 $(FLOW_LIB)/net_slack_table.py --dir $(CHANGE_PATHS) > $(CHANGE_PATHS)/table.tsv
	@column -t -s "$$(printf '\t')" $(CHANGE_PATHS)/table.tsv

# sign-off's ceiling on rerouted nets is the change's own count of touched nets
change-ceiling: $(CHANGE_LAYOUT)/final.odb
	@python3 -c 'import sys, tomllib; \
	  goals = [g for g in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if g.get("figure") == "nets_rerouted"]; \
	  count = len(open(sys.argv[2]).read().splitlines()) - 1; \
	  ceiling = goals[0].get("max") if len(goals) == 1 else None; \
	  print(f"change-ceiling: {count} touched nets, ceiling {ceiling} in {sys.argv[1]}"); \
	  sys.exit(0 if ceiling == count else 1)' $(CHANGE_SIGNOFF_CONFIG) $(CHANGE_LAYOUT)/touched_nets.tsv

# the changed area with only the touched nets' wiring shown
.PHONY: change-picture
change-picture: $(CHANGE_LAYOUT)/final.odb
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(CHANGE_LAYOUT)/final.def NETS_FILE=$(CHANGE_LAYOUT)/touched_nets.tsv \
	  PICTURE_AREA="1440 1040 2060 1340" PICTURE_WIDTH=900 PICTURE=$(CHANGE)/change_area.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(FLOW_LIB)/change_picture.tcl > $(CHANGE)/logs/change_picture.log 2>&1 \
	  || (tail -20 $(CHANGE)/logs/change_picture.log; exit 1)
