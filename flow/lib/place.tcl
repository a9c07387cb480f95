source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# first placement, for the stitch
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
global_placement -density $place_density -skip_routability
source [file join [file dirname [info script]] macro_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# timing-driven placement
estimate_parasitics -placement
global_placement -incremental -timing_driven -routability_driven -density $place_density
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

# repair and legalize
foreach inst $macro_registers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# setup repair against the placement margin
source [file join [file dirname [info script]] margins.tcl]
apply_stage_margin placement
apply_sram_margin placement
repair_timing -setup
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
