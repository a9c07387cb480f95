set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  # global routing
  # capacity is cut most on met1, where the cells' pins and rails crowd the tracks, and least on met4. the placer never
  # sees these values, so cells are not inflated by them.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.20
  set_global_routing_layer_adjustment met4 0.10
  set_routing_layers -signal $signal_layers -clock $signal_layers

  global_route -congestion_report_file $out_dir/reports/global_route_congestion.rpt -verbose

  # antennas, including the macro inputs of the run-time views
  repair_antennas $tech(diode_cell) -ratio_margin 30
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # repair on global routes against the clock tree margin
  estimate_parasitics -global_routing
  global_route -start_incremental
  apply_stage_margin clock_tree
  apply_sram_margin clock_tree
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
  remove_stage_margin
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/global_route_congestion.rpt
  check_placement -verbose

  write_db $out_dir/global_route.odb
  write_def $out_dir/global_route.def
  estimate_parasitics -global_routing
  set stage global_route
  source [file join [file dirname [info script]] report.tcl]
} elseif {$step eq "detailed"} {
  # detailed routing
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $out_dir/route.odb
  write_def $out_dir/route.def
} elseif {$step eq "extract"} {
  # parasitics of the routed wires
  # extraction drops the router's patches from the database in memory, so it runs in a session of its own, and the
  # repair reads its files.
  extract_parasitics -ext_model_file $tech(rc_max)
  write_spef $out_dir/route_slow.spef
  extract_parasitics -ext_model_file $tech(rc_min)
  write_spef $out_dir/route_fast.spef
} else {
  # repair on extracted wires
  # the detailed router takes some nets through the crowded channels between macros on detours of 2 to 3 mm, which
  # no estimate before routing sees, so slew and capacitance are repaired once more on the extracted wires, and the
  # touched nets are routed again.

  # parasitics and constraints
  # the port budgets count from the mean clock arrival, which the constraints take from the parasitics loaded when
  # they are read, and their loads hold only once the parasitics are read again.
  read_spef -corner slow $out_dir/route_slow.spef
  read_spef -corner fast $out_dir/route_fast.spef
  read_sdc $::env(SDC)
  read_spef -corner slow $out_dir/route_slow.spef
  read_spef -corner fast $out_dir/route_fast.spef
  set block [ord::get_db_block]
  set routed_cells [$block getInsts]
  global_route -start_incremental

  # scan enable
  # case analysis holds scan_en constant in both modes, which hides its tree from slew repair, while sign-off checks
  # the tree's slew. the case is lifted for this repair and put back with the constraints.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 30 -cap_margin 30
  read_sdc $::env(SDC)
  read_spef -corner slow $out_dir/route_slow.spef
  read_spef -corner fast $out_dir/route_fast.spef
  repair_timing -hold -hold_margin 0.05

  # new cells legalized around the routed ones
  foreach inst $routed_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  foreach inst $routed_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $out_dir/route.odb
  write_def $out_dir/route.def
}
