# gate-level simulation of a netlist with the kit's cell models, four-state
# every flip-flop takes one time unit from clock to output. with zero delay a leaf behind a clock gate or more
# clock buffers than its chain neighbour would see that neighbour's new value and skip a bit.
GATE_SIM = poppy sim --threads 4 -DFUNCTIONAL -DUNIT_DELAY=\#1 $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v --top
