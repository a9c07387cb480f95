set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] margins.tcl]

source $::env(BLOCK_DIR)/clock.tcl

# propagated clocks and port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# repair at both corners against the clock tree margin
apply_stage_margin clock_tree
apply_class_margins clock_tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
remove_stage_margin
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] report.tcl]
