# clock and reset ports
set block_clocks {clk_core clk_eth clk_reg}
set block_resets {rst_core_n rst_eth_n rst_reg_n}

# placement
# the first global route held to the tracks spreads widely between layouts of this flow at 0.45: 22 to 180 tracks
# over on release 1.3, 83 on release 1.5 and 760 on a trial of its netlist with another clock tree, and 214 at 0.40.
# at 0.35 it ended 5 to 12 tracks over on the release 1.3 trials and 20 on the release 1.5 netlist, for about
# 4,600 um2 more cells at global route, and the clock tree built on that placement came out at 8 to 11 cell levels
# on clk_core.
set place_density 0.35

# hold repair
# before routing every end under the margin is mended to it, and on extracted wires only the failing ends are mended,
# just past 0. with 0.1 ns before routing, the clock tree stage of a trial put in 491 hold delays and 790 buffers,
# and with 0.05 ns 104 delays, 16,000 um2 less.
set hold_margin 0.05
set routed_hold_margin 0.01

# global routing capacity
# capacity is cut most on met1, where the cells' pins and rails crowd the tracks, and least on met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.10}

# port registers
# every register that takes an input port or drives an output port straight stands this far inside the core edge,
# across from its pin. clocks, resets and scan ports have no port register.
set port_register_inset 4.0
set port_register_skip {clk_* rst_* scan_*}

# clock trees
# leaves of up to 32 clock pins within 200 um. sign-off's 150 ps at the typical corner comes to 232 ps at the slow
# corner (1.55 times), which the builder takes as its limit at the register pins and keeps its own reserve for routing
# under, so it aims at about 206 ps. on the release 1.2 layout the routed leaves came out at 0.98 of their estimated
# slew at the median and 1.15 at the 99th percentile, so the 52 ps that an aim of 180 ps kept back was twice what
# routing took. clock gate pins are held to the same aim.
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_pins 32
set clock_leaf_span 200
set clock_slew_limit 0.232
set clock_slew_aim 0.206

# the skew limit takes in the builder's reserve for cells, legalizing and routing, 360 to 415 ps on the release 1.2
# placement. at 0.30 ns that reserve took the whole limit and the tree was balanced with no skew of its own to spend.
set clock_skew_limit 0.50

# the ECO stage repairs each routed tree that clocks a register later than its listed insertion ceiling less this
# margin (ns), which is kept for the routes of the resized clock buffers and for the later rounds
set clock_insertion_margin 0.010

# long nets
# nets whose pins span more than this keep off met1. at 250 um a met1 wire's own delay, 0.5 r c l^2 with the slow
# corner's 1.66 ohm and 0.17 fF per um, passes 9 ps, against 1.3 ps on met3.
set long_net_length 250

# spare cells
# a group holds a quarter of the largest change that a release by metal only must take (specification, section Spare
# cells): two scan flip-flops with asynchronous reset, three inverters, two each of the multiplexer and the and-or-
# invert gate, and one gate of each other kind. the grid keeps every point of the logic area within the grid reach
# of a group, which leaves 20 um of the rule's 360 um for the cells' own size and legalization.
set spare_group_cells {
  flop sky130_fd_sc_hd__sdfrtp_1 2
  mux sky130_fd_sc_hd__mux2_1 2
  xor sky130_fd_sc_hd__xor2_1 1
  aoi sky130_fd_sc_hd__a21oi_1 2
  oai sky130_fd_sc_hd__o21ai_1 1
  nand sky130_fd_sc_hd__nand2_1 1
  nor sky130_fd_sc_hd__nor2_1 1
  inv sky130_fd_sc_hd__inv_2 3
}
set spare_reach 360
set spare_grid_reach 340
