set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# taps take one site in every 28 um of each row. the outline holds cells, taps and macros at the starting
# utilization, at 1.6 times as wide as tall. it was fixed at the RTL freeze from that netlist's cell area, so that
# later netlists and ECOs keep the block's outline; the measured area is still reported beside it.
set frozen_cell_area 544770.0
set utilization 0.46
set aspect 1.6
set row_height 2.72
set site_width 0.46
set tap_share [expr {$site_width / 28.0}]
set core_area [expr {($frozen_cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [expr {sqrt($core_area * $aspect)}]

# macro rows and logic bands
set jitter_master sky130_sram_2kbyte_1rw1r_32x512_8
set egress_master sky130_sram_1kbyte_1rw1r_32x256_8
set jitter [[ord::get_db] findMaster $jitter_master]
set egress [[ord::get_db] findMaster $egress_master]
set jitter_width [expr {double([$jitter getWidth]) / $dbu}]
set jitter_height [expr {double([$jitter getHeight]) / $dbu}]
set egress_width [expr {double([$egress getWidth]) / $dbu}]
# columns, channels and bands
# a channel holds the read address registers of the macro to its west and the write address registers of the one to
# its east, and carries the wiring between the middle band and the outer bands. at 60 um the channels' mouths were
# the most congested places of the die. the channel between the jitter macros also takes the time from the north
# edge. the outer bands hold the write port registers of their row and the north ports' registers.
set column 130.0
set channel 100.0
set jitter_channel 120.0
set south_band 100.0
set north_band 120.0
set least_middle_band 400.0
set least_width [expr {2 * $column + 2 * $jitter_width + 2 * $egress_width + $channel + $jitter_channel}]
set least_height [expr {2 * $jitter_height + $south_band + $north_band + $least_middle_band}]
set core_width [expr {max($core_width, $least_width, $least_height * $aspect)}]
set core_height [expr {$core_width / $aspect}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

# macros by index
proc macros_by_index {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "floorplan: no index in macro name [$inst getName]"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
    error "floorplan: expected $master_name instances 0 to 3, found [dict keys $found]"
  }
  return $found
}
set jitter [macros_by_index $block $jitter_master]
set egress [macros_by_index $block $egress_master]

# each macro's read side lies 0.8 um above a multiple of 6.9 um from the die origin, where the router reaches the
# pins beside sky130 SRAMs cleanly. macros nearer than 14 um to the core edge go flush, since shorter rows get no taps.
proc on_sram_grid {edge} {
  expr {round(($edge - 0.8) / 6.9) * 6.9 + 0.8}
}
proc flush_low {value edge} {
  expr {$value - $edge < 14.0 ? $edge : $value}
}
proc flush_high {value size edge} {
  expr {$edge - ($value + $size) < 14.0 ? $edge - $size : $value}
}

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set row_a_top [expr {$core_bottom + $south_band + $jitter_height}]
set row_b_bottom [expr {$core_top - $north_band - $jitter_height}]

set x(jitter,0) [flush_low [expr {$core_left + $column}] $core_left]
set x(jitter,1) [expr {$x(jitter,0) + $jitter_width + $jitter_channel}]
set x(egress,1) [flush_high [expr {$core_right - $column - $egress_width}] $egress_width $core_right]
set x(egress,0) [expr {$x(egress,1) - $channel - $egress_width}]
set x(jitter,2) $x(jitter,0)
set x(jitter,3) $x(jitter,1)
set x(egress,2) $x(egress,0)
set x(egress,3) $x(egress,1)

foreach {buffer macros} [list jitter $jitter egress $egress] {
  dict for {index inst} $macros {
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set left [expr {round($x($buffer,$index) / $site_width) * $site_width}]
    if {$index < 2} {
      set bottom [expr {[on_sram_grid $row_a_top] - $height}]
      set orientation R0
    } else {
      set bottom [on_sram_grid $row_b_bottom]
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    set box($buffer,$index) [list $left $bottom [expr {$left + double([$master getWidth]) / $dbu}] [expr {$bottom + $height}]]
  }
}

# keep-outs
# a hard ring of 4 um round each macro leaves its pins reachable. soft blockages over the channels between macros stop
# the placer from filling them, which chokes the channel mouths in global routing.
proc add_blockage {block dbu box soft} {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}
foreach key [array names box] {
  lassign $box($key) x1 y1 x2 y2
  add_blockage $block $dbu [list [expr {$x1 - 4}] [expr {$y1 - 4}] [expr {$x2 + 4}] [expr {$y2 + 4}]] 0
}
foreach {west east} {jitter,0 jitter,1 jitter,1 egress,0 egress,0 egress,1 jitter,2 jitter,3 jitter,3 egress,2 egress,2 egress,3} {
  set left [lindex $box($west) 2]
  set right [lindex $box($east) 0]
  set bottom [expr {min([lindex $box($west) 1], [lindex $box($east) 1])}]
  set top [expr {max([lindex $box($west) 3], [lindex $box($east) 3])}]
  add_blockage $block $dbu [list $left $bottom $right $top] 1
}

# pins
# pins are spread evenly over a stretch of one edge, in the order given, first at the north or west end.
proc place_edge_pins {side names from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$side in {west east}} {
      set track [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
      set edge [expr {$side eq "west" ? 1.0 : double([$die xMax]) / $dbu - 1.0}]
      place_pin -pin_name $name -layer met3 -location [list $edge $track] -pin_size {2.0 0.3}
    } else {
      set track [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}]
      set edge [expr {$side eq "south" ? 1.0 : double([$die yMax]) / $dbu - 1.0}]
      place_pin -pin_name $name -layer met2 -location [list $track $edge] -pin_size {0.3 2.0}
    }
    set position [expr {$position + $step}]
  }
}
proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set quarter [expr {$die_height / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set names [list "phy_rx_valid\[$link\]"]
  lappend names {*}[bus phy_rx_data [expr {20 * $link + 19}] [expr {20 * $link}]]
  lappend names "phy_tx_valid\[$link\]"
  lappend names {*}[bus phy_tx_data [expr {20 * $link + 19}] [expr {20 * $link}]]
  lappend names {*}[bus phy_tx_trim [expr {16 * $link + 15}] [expr {16 * $link}]]
  set north [expr {$die_height - $link * $quarter}]
  if {$link == 1} {
    lappend names clk_core rst_core_n
  }
  place_edge_pins west $names [expr {$north - $quarter}] $north
}

set third [expr {$die_height / 3.0}]
set names [concat [bus eth_rx_data 127 64] eth_rx_valid eth_rx_sop eth_rx_eop [bus eth_rx_empty 3 0] eth_rx_error eth_rx_ready]
place_edge_pins east $names [expr {2 * $third}] $die_height
set names [concat eth_tx_valid eth_tx_sop eth_tx_eop eth_tx_ready clk_eth rst_eth_n [bus eth_tx_data 127 0]]
place_edge_pins east $names $third [expr {2 * $third}]
place_edge_pins east [bus eth_rx_data 63 0] 0 $third

# the north ports stand around the channels that take their wiring down to the middle band: the time around the
# channel between the jitter macros, toward the releases, and the register port around the gap between the two
# halves. each stretch reaches past its channel, so that the port registers stand in two rows at most.
set time_reach 40.0
set register_reach 30.0
place_edge_pins north [bus ptp_time 63 0] [expr {[lindex $box(jitter,2) 2] - $time_reach}] \
  [expr {[lindex $box(jitter,3) 0] + $time_reach}]
set names [concat clk_reg rst_reg_n reg_req reg_write [bus reg_addr 11 0] [bus reg_wdata 31 0] [bus reg_rdata 31 0] reg_ack]
place_edge_pins north $names [expr {[lindex $box(jitter,3) 2] - $register_reach}] \
  [expr {[lindex $box(egress,2) 0] + $register_reach}]

set names {scan_en scan_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south $names [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins with no side: $unplaced"
}
