source $::env(TECH_DIR)/tech.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(sram_lef) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the same extractor and rules as sign-off, so that the hand-off parasitics are the ones it timed
array set rules {slow rc_max typical rc_nom fast rc_min}
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $tech($rules($::env(VIEW_CORNER)))
write_spef $::env(SPEF_FILE)
