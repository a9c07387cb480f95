set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "peacock.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  array set period {clk_core 40.0 clk_eth 40.0 clk_reg 40.0}
} else {
  array set period {clk_core 13.02 clk_eth 12.8 clk_reg 40.0}
}
array set setup_uncertainty {clk_core 0.40 clk_eth 0.38 clk_reg 1.2}
foreach clock {clk_core clk_eth clk_reg} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
if {$mode eq "shift"} {
  # scan shift: every register loads from its chain
  set_case_analysis 1 [get_ports scan_en]
  # reset synchronizers pass their port straight through so that the tester holds reset
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # functional operation and capture: scan muxes select the functional data
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizers in use
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set clock_ports [get_ports {clk_core clk_eth clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# transition limit
# the run-time SRAM views carry no limit on the address and mask pins, whose 0.04 ns no cell meets, so those pins are
# held to this design-wide limit, which is also tighter than the library's 1.5 ns.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# phy links
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.2 [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_output_delay {*}$outside -max 5.2 [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_trim[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_trim[*]}]

# ethernet streams and ptp count
set outside [at_mean_arrival clk_eth]
set eth_inputs [get_ports {eth_tx_ready eth_rx_data[*] eth_rx_valid eth_rx_sop eth_rx_eop eth_rx_empty[*] eth_rx_error}]
set eth_outputs [get_ports {eth_tx_data[*] eth_tx_valid eth_tx_sop eth_tx_eop eth_rx_ready}]
set_input_delay {*}$outside -max 6.4 $eth_inputs
set_input_delay {*}$outside -min 0.0 $eth_inputs
set_output_delay {*}$outside -max 6.4 $eth_outputs
set_output_delay {*}$outside -min 0.0 $eth_outputs
set_input_delay {*}$outside -max 5.9 [get_ports {ptp_time[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ptp_time[*]}]

# register port
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$outside -max 18.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 18.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# scan chains
# each chain stays in one clock domain: four on clk_core, three on clk_eth, one on clk_reg. in shift mode the tester
# gets a quarter of the 40 ns period on each side and holds scan_in for 1 ns after the edge. in functional mode the
# scan ports are not sampled, and get 4 ns so that the ends of the chains stay near their pins.
set ::scan_chain_clocks {clk_core clk_core clk_core clk_core clk_eth clk_eth clk_eth clk_reg}
set scan_budget [expr {$mode eq "shift" ? 10.0 : 4.0}]
set chain 0
foreach clock $::scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 1.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# resets
set resets [get_ports {rst_core_n rst_eth_n rst_reg_n}]
# resets are asserted asynchronously and released through synchronizers in each domain, so they are bounded, not timed
# against a clock. the bound is the mode's shortest period: in shift mode the ports reach every register through the
# bypassed synchronizers, and the tester holds them for a whole shift cycle.
set_max_delay -ignore_clock_latency -from $resets [expr {min($period(clk_core), $period(clk_eth), $period(clk_reg))}]
# hold at the synchronizers has no meaning for an asynchronous assertion
set_false_path -hold -from $resets

# crossings
# slot flags, peer views and handshake toggles cross by two-flop synchronizers and the data they qualify is held until
# they settle. each direction is bounded by the shorter of its two periods, so that a toggle and its data arrive within
# one cycle of either side.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_eth] [expr {min($period(clk_core), $period(clk_eth))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_eth]
# as above, eth to core
set_max_delay -ignore_clock_latency -from [get_clocks clk_eth] -to [get_clocks clk_core] [expr {min($period(clk_core), $period(clk_eth))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_eth] -to [get_clocks clk_core]
# register requests to the core registers
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] [expr {min($period(clk_reg), $period(clk_core))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# core responses to the register port
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] [expr {min($period(clk_reg), $period(clk_core))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# register requests to the ethernet registers
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_eth] [expr {min($period(clk_reg), $period(clk_eth))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_eth]
# ethernet responses to the register port
set_max_delay -ignore_clock_latency -from [get_clocks clk_eth] -to [get_clocks clk_reg] [expr {min($period(clk_reg), $period(clk_eth))}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_eth] -to [get_clocks clk_reg]
