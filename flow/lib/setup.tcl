source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
foreach name {block_clocks block_resets place_density hold_margin routed_hold_margin
  layer_adjustments port_register_inset port_register_skip clock_tree_buffers clock_leaf_pins clock_leaf_span
  clock_slew_limit clock_slew_aim clock_skew_limit clock_insertion_margin long_net_length
  spare_group_cells spare_reach spare_grid_reach} {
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

# wire estimates from the extraction rules, at each corner that the session times
# a session with one corner takes the slow values, which decide setup.
source $tech(wire_rc)
set rc_corners {{} slow}
if {[info exists corners]} {
  set rc_corners [concat {*}[lmap corner $corners {list $corner $corner}]]
}
foreach {corner values} $rc_corners {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach layer $tech(signal_layers) {
    lassign $wire_rc($values,$layer) resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$corner_option
  }
  foreach via [array names via_rc] {
    set_layer_rc -via $via -resistance $via_rc($via) {*}$corner_option
  }
  lassign $wire_rc($values,horizontal) h_resistance h_capacitance
  lassign $wire_rc($values,vertical) v_resistance v_capacitance
  set_wire_rc -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance {*}$corner_option
}

# the layout tool's own estimate settings, which take over from the values above
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}

# the layout tool's own repair and routing settings
if {![info exists ::env(OPTIMIZE_HOOK)] || ![file exists $::env(OPTIMIZE_HOOK)]} {
  error "setup: no optimization hook (OPTIMIZE_HOOK)"
}
source $::env(OPTIMIZE_HOOK)

# cells
set_dont_use $tech(dont_use)
set signal_layers [lindex $tech(signal_layers) 0]-[lindex $tech(signal_layers) end]
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
