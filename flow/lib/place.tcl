source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# first placement, for the stitch
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
global_placement -density $place_density -skip_routability
source [file join [file dirname [info script]] macro_registers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

# registers halfway along long write paths
# a register that passes a word straight from another register to a register beside a macro pin adds no logic, so
# the placer leaves it at either end and one cycle carries the whole way. each is moved halfway between the two and
# held there until the timing-driven placement is done. where halfway falls on a macro or a channel keep-out, it
# takes the row of the macro register.
proc register_ahead {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
      return $driver
    }
  }
  return ""
}
proc box_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set keepouts [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc on_keepout {keepouts x y width height} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 1
    }
  }
  return 0
}
set relay_registers {}
foreach register $macro_registers {
  set output [register_ahead [$register findITerm D]]
  if {$output eq "" || [$output getInst] in $macro_registers} continue
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set relay [$output getInst]
  set source_output [register_ahead [$relay findITerm D]]
  if {$source_output eq ""} continue
  lassign [box_center [$source_output getInst]] source_x source_y
  lassign [box_center $register] target_x target_y
  set width [[$relay getMaster] getWidth]
  set height [[$relay getMaster] getHeight]
  set x [expr {($source_x + $target_x) / 2 - $width / 2}]
  set y [expr {($source_y + $target_y) / 2 - $height / 2}]
  if {[on_keepout $keepouts $x $y $width $height]} {
    set y [[$register getBBox] yMin]
  }
  $relay setLocation $x $y
  $relay setPlacementStatus FIRM
  lappend relay_registers $relay
}
puts "relay registers: [llength $relay_registers] moved halfway to their macro registers"

source [file join [file dirname [info script]] scan_stitch.tcl]

# timing-driven placement
# the placer's own buffering and sizing passes are left out, since the repair below does that work against the
# margins by class. with them, the release 1.1 netlist entered repair with 11,500 more cells (66,000 um2), and left
# the clock tree stage 7,000 um2 larger.
estimate_parasitics -placement
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# spare cells, after the stitch so that no spare flip-flop joins a chain
source [file join [file dirname [info script]] spare_cells.tcl]
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

source [file join [file dirname [info script]] cell_tally.tcl]
file mkdir $out_dir/reports
file delete -force $out_dir/reports/cell_tally.txt
tally_cells "placement start"

# reset trees
source [file join [file dirname [info script]] reset_tree.tcl]
tally_cells "placement reset trees"

# repair and legalize
foreach inst [concat $macro_registers $relay_registers $port_registers] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# setup repair against the placement margin
source [file join [file dirname [info script]] margins.tcl]
apply_stage_margin placement
apply_class_margins placement
tally_cells "placement design repair"
repair_timing -setup
tally_cells "placement setup repair"
recover_area
tally_cells "placement recovery"
remove_stage_margin
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

source [file join [file dirname [info script]] report.tcl]
