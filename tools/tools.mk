# synthesis
SYNTH = gatesyn tools/synth.tcl

# floorplan, placement and routing take OpenROAD's command line and Tcl
PNR = laypnr -exit -no_init -threads 4

# detailed routing, the one step that gains from more threads
ROUTER = laypnr -exit -no_init -threads 8

# estimate settings of the layout tool, sourced by flow/lib/setup.tcl in every layout session
export ESTIMATE_HOOK := tools/estimates.tcl

# the layout tool's own area recovery and net layer ranges, sourced by flow/lib/setup.tcl in every layout session
export OPTIMIZE_HOOK := tools/optimize.tcl

# the layout tool's own options of the ECO stage's hold repair
export REPAIR_HOOK := tools/repair.tcl

# simulation
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v --top

# a simulation log's errors, failed assertions in the design included
SIM_ERRORS = grep -E "^(ERROR|FATAL):"

# lint, with the kit's cells and the macros' models read as trusted declarations
LINT = gatesyn lint --rules chip --ours $(KIT_VERILOG)/sky130_fd_sc_hd__blackbox.v --empty-blackboxes \
  $(foreach model,$(MACRO_MODELS),--ours $(model)) --top

# equivalence with the RTL, in functional mode
EQUIV = python3 tools/equiv.py --top $(DESIGN) $(foreach lib,$(LIBERTY),--lib $(lib)) --stages $(BUILD)/stages \
  --rtl $(RTL_FILES) --work

# a layout log that shows a constraint matching nothing
UNMATCHED = grep -H "STA-0366"
