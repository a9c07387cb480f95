# the typical corner serves only the clock pin slew, which sign-off holds at that corner
set corners {slow fast typical}
source [file join [file dirname [info script]] .. lib setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set input_db $::env(INPUT_DB)

# the parasitics of each round come from the extractor and rules that sign-off uses, in a session before this one
set round $::env(ECO_ROUND)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold repair of the failing ends
# the ECO pads only the ends below its margin and leaves those that meet it. a tool whose repair keeps slack in hand
# at every end near the margin takes a switch against that from its hook.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
if {[info commands repair_failing_hold] eq ""} {
  proc repair_failing_hold {margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# parasitics and constraints
# the port budgets count from the mean clock arrival, which the constraints take from the parasitics loaded when
# they are read, and their loads hold only once the parasitics are read again.
proc read_constraints {} {
  global out_dir corners
  foreach corner $corners {
    read_spef -corner $corner $out_dir/eco_$corner.spef
  }
  read_sdc $::env(SDC)
  foreach corner $corners {
    read_spef -corner $corner $out_dir/eco_$corner.spef
  }
}
read_constraints
source [file join [file dirname [info script]] .. lib long_nets.tcl]
set stage eco
source [file join [file dirname [info script]] .. lib report.tcl]

# setup and hold at each corner
set rounds [open $report_dir/eco_rounds.txt a]
set failures 0
array set failing_kind {setup 0 hold 0 electrical 0 clock 0}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set failing {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
    set line [format "round %d %s %s worst %.3f failing %d" $round $corner $check $worst [llength $failing]]
    puts $rounds $line
    puts $line
    foreach endpoint $failing {
      puts $rounds [format "round %d %s %s endpoint %s %.3f" $round $corner $check {*}$endpoint]
    }
    set failing [llength $failing]
    incr failures $failing
    incr failing_kind($check) $failing
  }
}

# clock insertion at the slow corner, derates off
# each held clock's registers are clocked by its listed ceiling less a margin for the routes of the buffers that the
# repair resizes and for later rounds. the placement estimates that the tree is built on fell short of the routed
# arrivals by up to 0.29 ns on single branches (release 1.6 layout), so only the routed tree can be held here.
source [file join [file dirname [info script]] .. lib clock_network.tcl]
source [file join [file dirname [info script]] .. lib clock_insertion.tcl]
set insertion_targets {}
foreach item $::env(CLOCK_INSERTION_CEILING) {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([0-9]+\.?[0-9]*)$} $item -> clock ceiling]} {
    error "eco: clock insertion ceiling $item is not CLOCK=NS"
  }
  lappend insertion_targets $clock [expr {$ceiling - $clock_insertion_margin}]
}
if {[llength $insertion_targets] == 0} {
  error "eco: no clock insertion ceiling (CLOCK_INSERTION_CEILING)"
}
unset_timing_derate
set failing_kind(insertion) 0
foreach {clock target} $insertion_targets {
  set pins [clock_register_pins $block $clock]
  set late [clock_late_registers $pins $target]
  set line [format "round %d slow insertion %s latest %.4f target %.4f late %d" $round $clock \
    [lindex [clock_latest $pins] 0] $target [llength $late]]
  puts $rounds $line
  puts $line
  foreach register $late {
    puts $rounds [format "round %d slow insertion %s register %s %.4f" $round $clock [lindex $register 1] \
      [lindex $register 0]]
  }
  incr failing_kind(insertion) [llength $late]
}
incr failures $failing_kind(insertion)
read_constraints

# slew, capacitance and fanout
# case analysis holds scan_en and scan_mode constant in both modes, which hides their trees from slew repair, while
# sign-off checks the trees' slew. the case is lifted for the check and for repair_design, and put back with the
# constraints. a trial layout passed this stage with three scan_mode buffer inputs at 1.009 ns.
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach limit {slew capacitance fanout} {
  set count [sta::max_${limit}_violation_count]
  set line [format "round %d %s violations %d" $round $limit $count]
  puts $rounds $line
  puts $line
  incr failures $count
  incr failing_kind(electrical) $count
}

# clock pin slew at the typical corner, registers and clock gates
# the tree builder can hang a macro's clock buffer and a register some hundred micrometres apart on one leaf, whose
# slew then misses sign-off's 150 ps at the typical corner while every limit of the slow corner holds.
set typical_clock_slew_limit 0.150
set slow_clock_drivers {}
set gate_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] -filter "name == CLK"]
foreach pin [concat [all_registers -clock_pins] $gate_clock_pins] {
  sta::redirect_string_begin
  report_slews -corner typical -digits 4 $pin
  set line [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
    error "eco: no slew read for [get_full_name $pin]: $line"
  }
  if {max($rise, $fall) <= $typical_clock_slew_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  puts $rounds [format "round %d typical clock_slew pin %s %.4f driver %s" $round [get_full_name $pin] \
    [expr {max($rise, $fall)}] [get_full_name $driver]]
  if {$driver ne "" && [lsearch -exact $slow_clock_drivers [get_full_name $driver]] < 0} {
    lappend slow_clock_drivers [get_full_name $driver]
  }
  incr failing_kind(clock)
}
set line [format "round %d typical clock_slew violations %d" $round $failing_kind(clock)]
puts $rounds $line
puts $line
incr failures $failing_kind(clock)

close $rounds

if {![file exists $report_dir/eco_changes.txt]} {
  set changes [open $report_dir/eco_changes.txt w]
  puts $changes "round change name master_before master_after x_before y_before x_after y_after"
  close $changes
}

if {$failures == 0 || $round > $::env(ECO_ROUNDS)} {
  # nothing to repair
  if {$failures == 0} {
    puts "eco: round $round, nothing fails, no change"
  } else {
    puts "eco: round $round, $failures violations left after $::env(ECO_ROUNDS) rounds, no change"
  }
  if {[file normalize $input_db] ne [file normalize $out_dir/eco.odb]} {
    file copy -force $input_db $out_dir/eco.odb
    file copy -force [file rootname $input_db].def $out_dir/eco.def
  }
} else {
  # routed state
  proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
  }
  proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        dict set shapes [$net getName] none
        continue
      }
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax]]
    }
    return $shapes
  }
  set cells_before [cell_places $block]
  set wires_before [wire_shapes $block]

  # repair on extracted wires
  # only the kinds of check that fail are repaired. a repair prices the nets that it splits by estimate until they
  # are extracted in the next round, so a repair of a kind that meets trades met checks for estimated ones.
  global_route -start_incremental
  if {$failing_kind(electrical) > 0} {
    repair_design -slew_margin 30 -cap_margin 30
  }
  # each clock buffer that drives a slow clock pin takes the next larger size
  foreach name $slow_clock_drivers {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(.*clkbuf_)(\d+)$} $master -> stem size] || $size >= 16} {
      puts "eco: $name ($master) has no larger clock buffer"
      continue
    }
    replace_cell [get_full_name $cell] $stem[expr {$size * 2}]
  }
  # the clock buffers on the latest branches of a clock that is clocked later than its target take larger sizes.
  # the registers that they clock then launch earlier, so hold is repaired in the same round.
  set insertion_changes 0
  if {$failing_kind(insertion) > 0} {
    unset_timing_derate
    foreach {clock target} $insertion_targets {
      incr insertion_changes [llength [repair_clock_insertion $block $clock $target 40]]
    }
  }
  read_constraints
  if {$failing_kind(setup) > 0} {
    repair_timing -setup
  }
  if {$failing_kind(hold) > 0 || $insertion_changes > 0} {
    repair_failing_hold $routed_hold_margin
  }

  # new, resized and moved cells legalized around the routed ones
  # every other cell is locked, so that legalization cannot shift it off its wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $cells_before $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # routes of the touched nets
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $out_dir/eco.odb
  write_def $out_dir/eco.def

  # change log
  set cells_after [cell_places $block]
  set wires_after [wire_shapes $block]
  set changes [open $report_dir/eco_changes.txt a]
  set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
  dict for {name place} $cells_after {
    lassign $place master x y
    if {![dict exists $cells_before $name]} {
      set change added
      lassign {- - -} old_master old_x old_y
    } else {
      lassign [dict get $cells_before $name] old_master old_x old_y
      if {$old_master ne $master} {
        set change resized
      } elseif {$place ne [dict get $cells_before $name]} {
        set change moved
      } else {
        continue
      }
      set old_x [format %.3f [expr {double($old_x) / $dbu}]]
      set old_y [format %.3f [expr {double($old_y) / $dbu}]]
    }
    puts $changes [format "%d %s %s %s %s %s %s %.3f %.3f" $round $change $name $old_master $master $old_x $old_y \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict incr counts $change
  }
  dict for {name place} $cells_before {
    if {[dict exists $cells_after $name]} continue
    lassign $place master x y
    puts $changes [format "%d removed %s %s - %.3f %.3f - -" $round $name $master [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
    dict incr counts removed
  }
  dict for {name shape} $wires_after {
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shape} continue
    puts $changes "$round rerouted $name - - - - - -"
    dict incr counts rerouted
  }
  close $changes
  puts [format "eco: round %d, %d added, %d removed, %d resized, %d moved instances, %d rerouted nets" $round \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts rerouted]]
}
