set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# fill and supplies
# plain fill only, because decap cells put in after routing can break spacing to the wires.
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $tech(fill_cells) $out_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set stage final
source [file join [file dirname [info script]] report.tcl]
