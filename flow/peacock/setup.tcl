# clock and reset ports
set block_clocks {clk_core clk_eth clk_reg}
set block_resets {rst_core_n rst_eth_n rst_reg_n}

# placement
set place_density 0.6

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
# leaves of up to 32 clock pins within 200 um. the slew aim at the slow corner, 180 ps, comes to about 120 ps at the
# typical corner, which leaves 30 ps of sign-off's 150 ps for routed leaves that come out longer than their estimate.
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_pins 32
set clock_leaf_span 200
set clock_slew_aim 0.18
set clock_skew_limit 0.30

# long nets
# nets whose pins span more than this keep off met1. at 250 um a met1 wire's own delay, 0.5 r c l^2 with the slow
# corner's 1.66 ohm and 0.17 fF per um, passes 9 ps, against 1.3 ps on met3.
set long_net_length 250
