set block [ord::get_db_block]
set dbu [$block getDefUnits]

# driver of a net: {port NAME}, {inst INSTANCE PIN} or {}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# clock port of a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} {
      return ""
    }
    if {[$source findITerm GCLK] ne "NULL"} {
      set iterm [$source findITerm CLK]
    } elseif {[llength [signal_inputs $source]] == 1} {
      set iterm [lindex [signal_inputs $source] 0]
    } else {
      return ""
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has no output"
}

# scan flip-flops by domain
set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tech(scan_cells)} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $block_clocks} {
    error "scan stitch: [$inst getName] is clocked from no clock port"
  }
  dict set domain $inst $clock
}

# a synchronizer's first stage takes its data from another domain, or a constant under an asynchronous reset from a
# port. no chain may end on one, since its output would then reach a port through no second stage.
proc first_stage {inst domain resets} {
  lassign [net_driver [[$inst findITerm D] getNet]] kind source
  if {$kind ne "inst"} {
    return 0
  }
  if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    return 1
  }
  if {[llength [signal_inputs $source]] == 0} {
    foreach pin {RESET_B SET_B} {
      set reset [$inst findITerm $pin]
      if {$reset ne "NULL" && [lindex [net_driver [$reset getNet]] 1] in $resets} {
        return 1
      }
    }
  }
  return 0
}

# the port buffers and ties that drove a scan output before the stitch
# a net left with no load loses its driver, and the driver's inputs are followed in turn, so that no dangling net
# keeps the port's name for a repair to take up later.
proc remove_idle_ties {net} {
  if {[llength [$net getBTerms]] != 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_idle_ties $input
  }
}

# order within a run: from its first flip-flop, always on to the nearest one left
proc nearest_walk {members} {
  set left {}
  foreach inst $members {
    dict set left $inst [$inst getLocation]
  }
  set current [lindex $members 0]
  set walk [list $current]
  dict unset left $current
  while {[dict size $left]} {
    lassign [$current getLocation] x y
    set best ""
    set best_distance 0
    dict for {inst location} $left {
      lassign $location other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend walk $best
    dict unset left $best
    set current $best
  }
  return $walk
}

# chains by location
# each domain's flip-flops are walked in a serpentine over bands 40 um tall and cut into equal runs, one for each
# chain of that domain, so that a chain covers a compact stretch of the die. each run starts at its north end and
# goes on to the nearest flip-flop left, so that chain wires stay short and the chain ends nearer the scan pins on
# the south edge.
set band [expr {40 * $dbu}]
set chains_of {}
for {set chain 0} {$chain < [llength $::scan_chain_clocks]} {incr chain} {
  dict lappend chains_of [lindex $::scan_chain_clocks $chain] $chain
}
set chain_file [open $out_dir/scan_chains.txt w]
dict for {clock chains} $chains_of {
  set ordered {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }]
  set count [llength $ordered]
  set runs [llength $chains]
  for {set run 0} {$run < $runs} {incr run} {
    set chain [lindex $chains $run]
    set members [nearest_walk [lreverse [lrange $ordered [expr {$run * $count / $runs}] [expr {($run + 1) * $count / $runs - 1}]]]]

    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [first_stage [lindex $members $end] $domain $block_resets]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set output [output_pin $inst]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        $output connect $net
      }
      puts $chain_file "$chain $clock [$inst getName]"
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      remove_idle_ties $old
    }
    puts "scan stitch: chain $chain on $clock, [llength $members] flip-flops"
  }
}
close $chain_file
