source [file join [file dirname [info script]] setup.tcl]

source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/pdn.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
