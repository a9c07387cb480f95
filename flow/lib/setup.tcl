source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
foreach name {block_clocks block_resets stage_share sram_share place_density hold_margin routed_hold_margin
  layer_adjustments} {
  if {![info exists $name]} {
    error "setup: $::env(BLOCK_DIR)/setup.tcl sets no $name"
  }
}

# technology and cells
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(sram_lef) {
  read_lef $lef
}
# the stages after placement time the slow and the fast corner together. the macros have a typical view only,
# which serves both corners under the constraints' derates.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $tech(lib_$corner)
    foreach lib $tech(sram_lib) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $tech(lib_slow)
  foreach lib $tech(sram_lib) {
    read_liberty $lib
  }
}

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
set ::SIGNOFF_MODE $::env(FLOW_MODE)
read_sdc $::env(SDC)

# wires and cells
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use $tech(dont_use)
set signal_layers [lindex $tech(signal_layers) 0]-[lindex $tech(signal_layers) end]
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
