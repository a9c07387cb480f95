set corner $::env(VIEW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# one corner in each session, so that no view takes another corner's clock to output
set view_dir $out_dir/views
file mkdir $view_dir
array set rules {slow rc_max typical rc_nom fast rc_min}
extract_parasitics -ext_model_file $tech($rules($corner))
set design $::env(DESIGN)
write_spef $view_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog -remove_cells $tech(fill_cells) $view_dir/$design.v
  file copy -force $::env(FLOW_SDC) $view_dir/$design.sdc
}
