set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] margins.tcl]

source [file join [file dirname [info script]] cell_tally.tcl]
tally_cells "clock tree start"
source $::env(BLOCK_DIR)/clock.tcl

# propagated clocks and port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# clock gate clock pins
# the tree builder aims its slew at the register clock pins only. a clock gate sits higher in the tree, where its
# clock pin can hang on a long net, so each gate whose clock pin misses the aim gets a clock buffer of its own beside
# it.
set gate_buffers 0
foreach gate_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] -filter "name == CLK"] {
  set slew [get_property $gate_pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_slew_aim} continue
  set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_pin]]
  lassign [$gate getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins [list [get_full_name $gate_pin]] -buffer_cell [lindex $clock_tree_buffers 0] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_clock_$gate_buffers
  incr gate_buffers
}
puts "cts: $gate_buffers clock gates given a clock buffer of their own"
detailed_placement
estimate_parasitics -placement

# repair at both corners against the clock tree margin
apply_stage_margin clock_tree
apply_class_margins clock_tree
tally_cells "clock tree built"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
tally_cells "clock tree setup repair"
recover_area
tally_cells "clock tree recovery"
repair_hold $hold_margin
tally_cells "clock tree hold repair" 
remove_stage_margin
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] report.tcl]
