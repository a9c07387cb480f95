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

# timing on extracted wires, maximum rc at the slow corner and minimum at the fast one
extract_parasitics -ext_model_file $tech(rc_max)
write_spef $out_dir/final_slow.spef
extract_parasitics -ext_model_file $tech(rc_min)
write_spef $out_dir/final_fast.spef
read_spef -corner slow $out_dir/final_slow.spef
read_spef -corner fast $out_dir/final_fast.spef
read_sdc $::env(SDC)
read_spef -corner slow $out_dir/final_slow.spef
read_spef -corner fast $out_dir/final_fast.spef
set stage final
source [file join [file dirname [info script]] report.tcl]
