source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count 4

# libraries, macros last
read_liberty $tech(lib_slow)
foreach lib $tech(sram_lib) {
  read_liberty $lib
}
read_lef -tech $tech(tech_lef)
read_lef -library $tech(cell_lef)
foreach lef $tech(sram_lef) {
  read_lef -library $lef
}

# scan twins are kept out here, because the flow swaps every plain flip-flop for its twin after the floorplan.
set_dont_use [concat $tech(dont_use) $tech(scan_cells)]
set_tie_cells -high [list $tech(tie_cell) $tech(tie_high)] -low [list $tech(tie_cell) $tech(tie_low)]

# registers and hierarchy
# registers keep the RTL's names and polarity, so that the equivalence and sign-off checks pair them. modules stay as
# groups for the per-unit counts, while logic is optimised across their borders, which costs no timing.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC)

# synthesis margin, on a copy of the constraints in this session only
source flow/lib/margins.tcl
apply_stage_margin synthesis

synthesize -effort medium -stages $::env(OUT_DIR)/stages
write_netlist -flat -paths $::env(OUT_DIR)/synth.v

# reports
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
report_results > $report_dir/synth_results.txt
stat > $report_dir/synth_stat.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
report_wns > $report_dir/synth_wns.txt
report_tns >> $report_dir/synth_wns.txt
