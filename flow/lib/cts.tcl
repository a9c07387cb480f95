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
# the tree builder aims its slew at the register clock pins only. a clock gate sits higher in the tree, on a net
# that can be long, so each gate whose clock pin misses the aim gets a larger driver.
set resized 0
foreach gate_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] -filter "name == CLK"] {
  set slew [get_property $gate_pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_slew_aim} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]]
  set master [get_property [get_lib_cells -of_objects $driver] name]
  if {![regexp {^(.*clkbuf_)(\d+)$} $master -> stem size] || $size >= 16} {
    puts "cts: clock gate pin [get_full_name $gate_pin] at [format %.3f $slew] ns behind $master"
    continue
  }
  replace_cell [get_full_name $driver] $stem[expr {$size * 2}]
  incr resized
}
puts "cts: $resized clock gate drivers resized"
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
repair_timing -hold -hold_margin $hold_margin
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
