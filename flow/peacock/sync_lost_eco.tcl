set corners {slow}
source [file join [file dirname [info script]] .. lib setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(CHANGE_DIR)
file mkdir $out_dir

# lookups that stop the change when an object is missing
# names in the database escape their brackets, so both spellings are tried
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "sync lost change: no cell $name"
}
proc find_net {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "sync lost change: no net $name"
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "sync lost change: [$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "sync lost change: net [$net getName] has no cell driver"
}
proc pin_point {iterm} {
  lrange [$iterm getAvgXY] 1 2
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# signals of the register bank
# the address decodes of STATUS exist only as inner nets of the read multiplexer. they were found by evaluating every
# net in the fan-out of the request registers over all addresses: u_core_registers._0201_ is address 3, and
# u_core_registers._0299_ a read of address 3 (valid, not write). equivalence with the patched RTL proves the use.
set status_address [find_net u_core_registers._0201_]
set status_read [find_net u_core_registers._0299_]
set writing [pin_net [find_inst u_core_registers.u_config_gate.u_cell] GATE]
set links 4
for {set n 0} {$n < $links} {incr n} {
  set loss($n) [pin_net [find_inst "u_core_registers.g_link_counters\[$n\].g_kind\[1\].u_counter_gate.u_cell"] GATE]
  set data($n) [pin_net [find_inst "u_reg_port.u_core_request.dst_data\[[expr {12 + $n}]\]\$_DFF_PP0_"] Q]
  set response($n) [find_inst "u_core_registers.response_data\[[expr {12 + $n}]\]\$_DFFE_PP0P_"]
}

# spare groups
# each link needs an a21oi of its own, and a group holds one, so every link takes a group: the two beside the
# response registers (25 and 46) and the nearest two beyond them (24 west, 26 east). group 25 stands at the request
# decode and the request data and takes link 3, whose data register is the weakest driver. link 1 takes group 24 beside
# its loss enable, link 2 group 26 beside its data register, and link 0 group 46.
set link_groups {3 25 0 46 1 24 2 26}
set used_groups [lsort -unique [dict values $link_groups]]

proc spare {group kind} {
  find_inst "spare_${group}_$kind"
}
# a spare is free while every input is on its group's tie net and every output is open
foreach group $used_groups {
  set tie_net [find_net "spare_${group}_tie_low"]
  foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]] || [string match "*_tie" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$tie_net getName])} {
        error "sync lost change: [$inst getName]/[[$iterm getMTerm] getName] is in use"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "sync lost change: [$inst getName]/[[$iterm getMTerm] getName] is in use"
      }
    }
  }
}

# clock leaves and scan chain places
# a new register takes the ungated clk_core leaf whose nearest register clock pin is closest for the drive of the
# leaf buffer (distance over drive), within 250 um: a 136 um branch on a buffer of drive 4 passed the clock pin slew
# limit of 150 ps at the typical corner. it joins a scan chain ahead of the nearest register of chains 0 to 3 on an
# ungated clk_core leaf, outside any synchronizer, and takes that register's scan enable and the nearest leaf of the
# core reset tree.
set chain_of [dict create]
set chains_in [open $::env(CHAINS_IN)]
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  lassign [split $line " "] chain clock name
  dict set chain_of $name $chain
}
close $chains_in

proc nearest_core_reset {flop} {
  set block [ord::get_db_block]
  set point [pin_point [$flop findITerm RESET_B]]
  set best {}
  foreach net [$block getNets] {
    if {![string match "reset0_*" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "RESET_B"} continue
      set length [distance $point [pin_point $iterm]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $net]
      }
    }
  }
  if {$best eq ""} {
    error "sync lost change: no core reset net near [$flop getName]"
  }
  return [lindex $best 1]
}

proc clock_leaf {flop} {
  set block [ord::get_db_block]
  set point [pin_point [$flop findITerm CLK]]
  set best {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_clk_core" [$net getName]]} continue
    set drive 0
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} continue
      set length [distance $point [pin_point $iterm]]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
      }
    }
    if {$nearest eq "" || $drive == 0 || $nearest > 250 * [$block getDbUnitsPerMicron]} continue
    set score [expr {double($nearest) / $drive}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  if {$best eq ""} {
    error "sync lost change: no clk_core leaf within 250 um of [$flop getName]"
  }
  return [lindex $best 1]
}

proc chain_place {flop taken} {
  global chain_of
  set block [ord::get_db_block]
  set point [pin_point [$flop findITerm CLK]]
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_*" $name] || [string match "*sync*" $name] || ![dict exists $chain_of $name]} continue
    if {[dict get $chain_of $name] > 3 || [lsearch -exact $taken $name] >= 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match "clknet_leaf_*_clk_core" [[$clock getNet] getName]]} continue
    set previous [[$inst findITerm SCD] getNet]
    if {$previous eq "NULL"} continue
    set driver [net_driver $previous]
    set previous_inst [$driver getInst]
    set previous_name [$previous_inst getName]
    if {[string match "spare_*" $previous_name] || [string match "*sync*" $previous_name]} continue
    if {![[$previous_inst getMaster] isSequential] || [[$driver getMTerm] getName] ne "Q"} continue
    set length [distance $point [pin_point $clock]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst $previous_inst [dict get $chain_of $name]]
    }
  }
  if {$best eq ""} {
    error "sync lost change: no chain place near [$flop getName]"
  }
  return $best
}

# connections
# the spares and their tie nets are don't-touch, which also refuses a connection made by hand, so the flag is lifted
# for the change and put back after it
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
  return $net
}
# a don't-touch net, such as a reset tree's, refuses the connection too: its flag is lifted around the edit
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "sync lost change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach target [list $old $net] {
    if {$target ne "NULL" && [$target isDoNotTouch]} {
      $target setDoNotTouch 0
      lappend held $target
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect [touch $net]
  foreach target $held {
    $target setDoNotTouch 1
  }
}
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "sync lost change: net $name exists already"
  }
  odb::dbNet_create $block $name
}

set lifted {}
foreach group $used_groups {
  lappend lifted [find_net "spare_${group}_tie_low"]
  foreach inst [$block getInsts] {
    if {[string match "spare_${group}_*" [$inst getName]]} {
      lappend lifted $inst
    }
  }
}
foreach object $lifted {
  $object setDoNotTouch 0
}

# the touched nets are routed on every free track. with the flow's adjustments the router found no room for them
# around the register bank and moved 70 nets beside them as well, which a change by metal only must not do.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# status decodes
# group 25 makes the write decode and the complement of the read decode. each signal leaves a group on one branch
# only, since an inverter that drives two branches of 250 um each misses the slew limit: the write decode goes west to
# group 24, east from there to group 26 and on to group 46, and the read decode north to group 46 and west from there
# to group 24.
set write_low [new_net sync_lost_status_write_n]
set write_25 [new_net sync_lost_status_write]
set write_24 [new_net sync_lost_status_write_24_n]
set write_26 [new_net sync_lost_status_write_26]
set read_low [new_net sync_lost_status_read_n]
set read_46 [new_net sync_lost_status_read]
set high_46 [new_net spare_46_tie_high]
rewire [spare 25 nand] A $status_address
rewire [spare 25 nand] B $writing
rewire [spare 25 nand] Y $write_low
rewire [spare 25 inv_1] A $write_low
rewire [spare 25 inv_1] Y $write_25
rewire [spare 24 inv_1] A $write_25
rewire [spare 24 inv_1] Y $write_24
rewire [spare 26 inv_1] A $write_24
rewire [spare 26 inv_1] Y $write_26
rewire [spare 25 inv_2] A $status_read
rewire [spare 25 inv_2] Y $read_low
rewire [spare 46 inv_1] A $read_low
rewire [spare 46 inv_1] Y $read_46
rewire [spare 46 tie] HI $high_46

# one sticky bit a link
# next = loss | (bit & !(status_write & data)): the clear gate gives !(status_write & data), the a21oi the complement of
# next and a nor2 with B held low (an xor2 with B held high in group 46) the next state. in group 25 the o21ai with A2
# held low serves as the NAND, since its nand2 makes the write decode.
set write_high [dict create 25 $write_25 24 $write_25 26 $write_26 46 $write_26]
set taken {}
set bits {}
dict for {link group} $link_groups {
  set flop [spare $group flop_1]
  set clear_net [new_net "sync_lost_${link}_clear_n"]
  set next_low [new_net "sync_lost_${link}_next_n"]
  set next_net [new_net "sync_lost_${link}_next"]
  set bit_net [new_net "sync_lost_${link}"]
  set read_net [new_net "sync_lost_${link}_response"]

  if {$group == 25} {
    set clear_gate [spare $group oai]
    rewire $clear_gate A1 [dict get $write_high $group]
    rewire $clear_gate B1 $data($link)
  } else {
    set clear_gate [spare $group nand]
    rewire $clear_gate A [dict get $write_high $group]
    rewire $clear_gate B $data($link)
  }
  rewire $clear_gate Y $clear_net
  rewire [spare $group aoi] A1 $bit_net
  rewire [spare $group aoi] A2 $clear_net
  rewire [spare $group aoi] B1 $loss($link)
  rewire [spare $group aoi] Y $next_low
  if {$group == 46} {
    set next_gate [spare $group xor]
    rewire $next_gate A $next_low
    rewire $next_gate B $high_46
    rewire $next_gate X $next_net
  } else {
    set next_gate [spare $group nor]
    rewire $next_gate A $next_low
    rewire $next_gate Y $next_net
  }

  lassign [chain_place $flop $taken] chain_length successor predecessor chain
  lappend taken [$successor getName]
  set leaf [clock_leaf $flop]
  set predecessor_net [pin_net $predecessor Q]
  rewire $flop D $next_net
  rewire $flop CLK $leaf
  rewire $flop RESET_B [nearest_core_reset $flop]
  rewire $flop SCE [pin_net $successor SCE]
  rewire $flop SCD $predecessor_net
  rewire $flop Q $bit_net

  # shift hold into a successor on another clock leaf
  # a leaf that drives clock gates is balanced about half a nanosecond ahead of the register leaves, so a register
  # on it reached its successor's scan input 0.13 ns too early at the fast corner. where the group has them free, the
  # scan output passes its xor2 and its multiplexer, each with the other inputs held low, as a delay of two stages.
  if {[[$successor findITerm CLK] getNet] ne $leaf && $group in {24 26}} {
    set scan_a [new_net "sync_lost_${link}_scan_a"]
    set scan_b [new_net "sync_lost_${link}_scan_b"]
    rewire [spare $group xor] A $bit_net
    rewire [spare $group xor] X $scan_a
    rewire [spare $group mux] A0 $scan_a
    rewire [spare $group mux] X $scan_b
    rewire $successor SCD $scan_b
  } else {
    rewire $successor SCD $bit_net
  }

  set old_next [pin_net $response($link) D]
  lappend bits [list $link $group $flop $clear_gate $next_gate $successor $predecessor $old_next $bit_net $read_net]
  rewire $response($link) D $read_net
}

# reads of STATUS
# the response register's own next state is 0 in bits 15:12 whenever STATUS is read, so the bit is added by an OR, or
# by an exclusive OR where no OR gate is left. links 3 and 0 are read by the multiplexers of their own groups. link 1
# sends (read & bit) from group 24 to an xor2 of group 25, 83 um from its response register, and link 2 sends the
# bit's complement from group 26 to a NOR pair of group 46, whose inverter drives the response register.
foreach bit $bits {
  lassign $bit link group flop clear_gate next_gate successor predecessor old_next bit_net read_net
  set term($link) [list $bit_net $old_next $read_net]
}

lassign $term(3) bit_net old_next read_net
rewire [spare 25 mux] A0 $bit_net
rewire [spare 25 mux] A1 $old_next
rewire [spare 25 mux] S $read_low
rewire [spare 25 mux] X $read_net

lassign $term(0) bit_net old_next read_net
rewire [spare 46 mux] A0 $old_next
rewire [spare 46 mux] A1 $bit_net
rewire [spare 46 mux] S $read_46
rewire [spare 46 mux] X $read_net

lassign $term(1) bit_net old_next read_net
set term_low [new_net sync_lost_1_read_n]
set term_high [new_net sync_lost_1_read]
rewire [spare 24 oai] A1 $read_46
rewire [spare 24 oai] B1 $bit_net
rewire [spare 24 oai] Y $term_low
rewire [spare 24 inv_2] A $term_low
rewire [spare 24 inv_2] Y $term_high
rewire [spare 25 xor] A $old_next
rewire [spare 25 xor] B $term_high
rewire [spare 25 xor] X $read_net

lassign $term(2) bit_net old_next read_net
set bit_low [new_net sync_lost_2_n]
set term_high [new_net sync_lost_2_read]
set sum_low [new_net sync_lost_2_response_n]
rewire [spare 26 inv_2] A $bit_net
rewire [spare 26 inv_2] Y $bit_low
rewire [spare 46 nor] A $read_low
rewire [spare 46 nor] B $bit_low
rewire [spare 46 nor] Y $term_high
rewire [spare 46 oai] A1 $old_next
rewire [spare 46 oai] A2 $term_high
rewire [spare 46 oai] B1 $high_46
rewire [spare 46 oai] Y $sum_low
rewire [spare 46 inv_2] A $sum_low
rewire [spare 46 inv_2] Y $read_net

foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach object $lifted {
  $object setDoNotTouch 1
}
foreach group $used_groups {
  [find_net "spare_${group}_tie_low"] setDoNotTouch 1
}

# long leg of the write decode
# the leg from group 24 to group 26 runs 535 um past group 25 with one load, through the crowded band around the
# register bank. it keeps to met3 and met4 here, and is drawn anew after the first route (below).
source [file join [file dirname [info script]] .. lib long_nets.tcl]
keep_nets_on_layers [list [$write_24 getName]] met3-met4


# the router mends antenna faults of the new routes with diodes where bridges don't serve, and a diode is a cell, so
# the diode cells are barred and the faults left to bridges and layer changes
set_dont_use [get_lib_cells */*diode*]

# the touched nets are routed as if every gcell had room, which keeps the long legs short, and detailed routing
# resolves the crowding among them alone, since every other net is held
global_route -end_incremental -infinite_cap

# held wires
# the detailed router repairs its own violations by moving the nets beside them as well, so every other routed net
# is made special for the route, with its shapes as special wires. the routes of the touched nets are then spliced
# into the start layout, which keeps every other net exactly as it was.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "sync lost change: [llength $held] routed nets held as special wires"

# routes of the touched nets
# no cell is placed or moved here: the change must leave the base layers as they were
set drc_report $out_dir/sync_lost_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
# an empty report means no violation, so a report with text but no violation read is taken as a failure
proc count_violations {path} {
  if {![file exists $path]} {
    error "sync lost change: the router wrote no violation report $path"
  }
  set report [open $path]
  set text [read $report]
  close $report
  set violations [regexp -all -nocase {violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "sync lost change: no violation read from the text of $path"
  }
  return $violations
}
set violations [count_violations $drc_report]
puts "sync lost change: detailed routing, $violations violations"
if {$violations > 0} {
  error "sync lost change: $violations routing violations, see $drc_report"
}

# quiet route of the write decode's long leg
# an inv_2 keeps its output within the slew limit of 1.0 ns at the slow corner up to about 134 fF, and the router's
# route of the leg carried 148 fF with the clock trees' wide spacing and 155 fF without it, running beside other
# wires for most of its length. the leg is therefore drawn on the route of least capacitance over the free met3 and
# met4 tracks (flow/lib/quiet_route.py), priced at 0.172 fF per um of wire and 0.045 fF per um of a wire on the next
# track, the fit to the change's trial routes (release 1.4 record). the pins' via stacks of the first route are kept.
# the other touched nets are then routed again with the tracks beside the leg blocked and the leg held as special
# wiring, and the router's check must find no violation once the leg is drawn back.
set quiet_dir $out_dir/quiet
file mkdir $quiet_dir
set tech_db [[$block getDataBase] getTech]
proc via_stack {net point} {
  # the via of each kind nearest the pin in the net's wire
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set stack [dict create]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL"} continue
    lassign [$shape getViaXY] x y
    set name [[$shape getTechVia] getName]
    set kind [lindex [split $name _] 0]
    set length [distance $point [list $x $y]]
    if {![dict exists $stack $kind] || $length < [lindex [dict get $stack $kind] 0]} {
      dict set stack $kind [list $length $name $x $y]
    }
  }
  foreach kind {L1M1 M1M2 M2M3} {
    if {![dict exists $stack $kind] || [lindex [dict get $stack $kind] 0] > 3 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      error "sync lost change: no $kind via within 3 um of the pin of [$net getName]"
    }
  }
  return $stack
}
set source_stack [via_stack $write_24 [pin_point [[spare 24 inv_1] findITerm Y]]]
set target_stack [via_stack $write_24 [pin_point [[spare 26 inv_1] findITerm A]]]
set rerouted_file [open $quiet_dir/rerouted.txt w]
puts $rerouted_file [join [dict keys $touched] "\n"]
close $rerouted_file
set quiet_log [exec python3 [file join [file dirname [info script]] .. lib quiet_route.py] \
  --def [file rootname $::env(INPUT_DB)].def --lef $tech(tech_lef) --rerouted $quiet_dir/rerouted.txt \
  --source {*}[lrange [dict get $source_stack M2M3] 2 3] --target {*}[lrange [dict get $target_stack M2M3] 2 3] \
  --base 0.172 --side 0.045 --path $quiet_dir/route.txt --guard $quiet_dir/guards.txt 2>@1]
puts "sync lost change: $quiet_log"

proc read_boxes {path} {
  set file [open $path]
  set boxes [lmap line [split [string trim [read $file]] "\n"] {string trim $line}]
  close $file
  return $boxes
}
# the leg: up the driver's stack, along the route and down the load's stack
proc draw_leg {net source_stack target_stack route} {
  set tech [[[ord::get_db_block] getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  lassign [dict get $source_stack L1M1] length via x y
  $encoder newPath [$tech findLayer li1] ROUTED
  $encoder addPoint $x $y
  foreach kind {L1M1 M1M2 M2M3} {
    lassign [dict get $source_stack $kind] length via via_x via_y
    if {$via_x != $x || $via_y != $y} {
      $encoder addPoint $via_x $via_y
      lassign [list $via_x $via_y] x y
    }
    $encoder addTechVia [$tech findVia $via]
  }
  set layer met3
  foreach segment $route {
    lassign $segment segment_layer x0 y0 x1 y1
    if {$x0 != $x || $y0 != $y} {
      error "sync lost change: the quiet route breaks at $x0 $y0"
    }
    if {$segment_layer ne $layer} {
      $encoder addTechVia [$tech findVia M3M4_PR]
      set layer $segment_layer
    }
    $encoder addPoint $x1 $y1
    lassign [list $x1 $y1] x y
  }
  foreach kind {M2M3 M1M2 L1M1} {
    lassign [dict get $target_stack $kind] length via via_x via_y
    if {$via_x != $x || $via_y != $y} {
      $encoder addPoint $via_x $via_y
      lassign [list $via_x $via_y] x y
    }
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder end
}
set route [read_boxes $quiet_dir/route.txt]
draw_leg $write_24 $source_stack $target_stack $route

# the leg held as special wiring while the other touched nets are routed again beside blocked tracks
set special [odb::dbSWire_create $write_24 ROUTED]
$shapes begin [$write_24 getWire]
while {[$shapes next $shape]} {
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
  } else {
    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
  }
}
odb::dbWire_destroy [$write_24 getWire]
$write_24 setSpecial
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set guards {}
foreach guard [read_boxes $quiet_dir/guards.txt] {
  lassign $guard layer x0 y0 x1 y1
  lappend guards [odb::dbObstruction_create $block [$tech_db findLayer $layer] $x0 $y0 $x1 $y1]
}
set drc_report $quiet_dir/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [count_violations $drc_report]
puts "sync lost change: touched nets routed again beside the quiet leg, [llength $guards] tracks blocked, $violations violations"
if {$violations > 0} {
  error "sync lost change: $violations routing violations beside the quiet leg, see $drc_report"
}
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
foreach special [$write_24 getSWires] {
  odb::dbSWire_destroy $special
}
$write_24 clearSpecial
draw_leg $write_24 $source_stack $target_stack $route
set check_report $quiet_dir/check_drc.rpt
file delete -force $check_report
route_violations $check_report
set violations [count_violations $check_report]
puts [format "sync lost change: quiet leg drawn, %.1f um of wire, %d violations in the routed design" \
  [expr {double([[$write_24 getWire] getLength]) / $dbu}] $violations]
if {$violations > 0} {
  error "sync lost change: $violations violations with the quiet leg, see $check_report"
}

# records
# touched nets with their pins and wire, and each spare with its group, place and farthest load
set nets_file [open $out_dir/touched_nets.tsv w]
puts $nets_file "net\twire_um\tpins"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set pins [lmap iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    expr {[$iterm isOutputSignal] ? "$pin>" : $pin}
  }]
  puts $nets_file [format "%s\t%.1f\t%s" $name [expr {double($length) / $dbu}] [join $pins " "]]
}
close $nets_file
puts "sync lost change: [dict size $touched] nets touched"

# a leg may reach as far as its driver keeps the slew limit of 1.0 ns at the slow corner on sign-off's extraction
# (specification, section Release 1.4 change): an inverter 560 um, a register 240, a multiplexer 230, a nand2 120 and
# the other gates 100
set leg_reach {sky130_fd_sc_hd__inv_2 560 sky130_fd_sc_hd__sdfrtp_1 240 sky130_fd_sc_hd__mux2_1 230
  sky130_fd_sc_hd__nand2_1 120 sky130_fd_sc_hd__a21oi_1 100 sky130_fd_sc_hd__o21ai_1 100 sky130_fd_sc_hd__xor2_1 100
  sky130_fd_sc_hd__nor2_1 100 sky130_fd_sc_hd__conb_1 100}
set spares_file [open $out_dir/spares_used.tsv w]
puts $spares_file "spare\tkind\tgroup\tx_um\ty_um\toutput_net\tfarthest_load_um\treach_um\tfarthest_load"
set over {}
foreach group $used_groups {
  foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match "spare_*_tie_low" [[$iterm getNet] getName]]} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set farthest 0
    set farthest_pin ""
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      set length [distance [pin_point $output] [pin_point $iterm]]
      if {$length >= $farthest} {
        set farthest $length
        set farthest_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set master [[$inst getMaster] getName]
    set reach [dict get $leg_reach $master]
    if {$farthest > $reach * $dbu} {
      lappend over [$inst getName]
    }
    lassign [$inst getLocation] x y
    puts $spares_file [format "%s\t%s\t%d\t%.2f\t%.2f\t%s\t%.1f\t%d\t%s" [$inst getName] $master $group \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$output getNet] getName] [expr {double($farthest) / $dbu}] \
      $reach $farthest_pin]
  }
}
close $spares_file
if {[llength $over] > 0} {
  error "sync lost change: [join $over {, }] drive a load beyond their reach, see $out_dir/spares_used.tsv"
}

# scan chains with the new registers
# each new register follows the predecessor of the register whose scan input it now drives
set chains_in [open $::env(CHAINS_IN)]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
foreach bit $bits {
  lassign $bit link group flop clear_gate next_gate successor predecessor old_next bit_net read_net
  # the file's names keep the database's escapes, so its lines are split on spaces rather than read as lists
  set index -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex [split [lindex $lines $i] " "] 2] eq [$successor getName]} {
      set index $i
    }
  }
  if {$index < 1 || [lindex [split [lindex $lines [expr {$index - 1}]] " "] 2] ne [$predecessor getName]} {
    error "sync lost change: [$successor getName] does not follow [$predecessor getName] in $::env(CHAINS_IN)"
  }
  lassign [split [lindex $lines $index] " "] chain clock
  set lines [linsert $lines $index "$chain $clock [$flop getName]"]
  puts [format "sync lost change: link %d, %s in chain %d between %s and %s, clock %s" $link [$flop getName] $chain \
    [$predecessor getName] [$successor getName] [[[$flop findITerm CLK] getNet] getName]]
}
set chains_out [open $out_dir/scan_chains.txt w]
puts $chains_out [join $lines "\n"]
close $chains_out

# only the touched nets are taken from this layout, so the held copies, which the DEF writer refuses for their
# patches, are dropped first
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $out_dir/routed_touched.def
puts "sync lost change: done"
