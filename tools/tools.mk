# synthesis
SYNTH = gatesyn tools/synth.tcl

# floorplan, placement and routing take OpenROAD's command line and Tcl
PNR = laypnr -exit -no_init -threads 4

# simulation
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v --top

# lint
LINT = gatesyn lint --top

# equivalence
EQUIV = eqcheck --config
