# clock and reset ports
set block_clocks {clk_core clk_eth clk_reg}
set block_resets {rst_core_n rst_eth_n rst_reg_n}

# placement
set place_density 0.4

# hold repair
# before routing every end is aimed at the margin. on extracted wires only the failing ends are mended, just past 0.
set hold_margin 0.1
set routed_hold_margin 0.01

# global routing capacity
# capacity is cut most on met1, where the cells' pins and rails crowd the tracks, and least on met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.10}
