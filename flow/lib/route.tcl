set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] margins.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  # global routing
  # the block's capacity adjustments are set here only, so that the placer never sees them and cells are not
  # inflated by them.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $signal_layers -clock $signal_layers
  source [file join [file dirname [info script]] long_nets.tcl]
  source [file join [file dirname [info script]] cell_tally.tcl]
  tally_cells "global route start"

  # the first route is held to the tracks at the adjustments above, and its congestion is judged before any repair
  route_on_tracks -congestion_report_file $out_dir/reports/global_route_first.rpt -verbose

  # antennas, including the macro inputs of the run-time views
  repair_antennas $tech(diode_cell) -ratio_margin 30
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # repair on global routes against the clock tree margin
  # only what fails is mended here, and no slack is recovered, since the clock tree margins are measured from the
  # slack after the tree.
  estimate_parasitics -global_routing
  global_route -start_incremental
  apply_stage_margin clock_tree
  apply_class_margins clock_tree
  repair_design -slew_margin 30 -cap_margin 30
  keep_slack
  repair_timing -setup
  tally_cells "global route setup repair"
  repair_hold $hold_margin
  tally_cells "global route hold repair"
  remove_stage_margin
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/global_route_congestion.rpt
  check_placement -verbose

  # second repair on the new routes
  # the nets that the first repair touched, hold delays among them, are routed anew at its end, and some take long
  # routes that break the slew limit. these are repaired once more before detailed routing, which otherwise leaves
  # them to the ECO stage. the slew repair also sizes back to buffers some delay cells that hold repair put on
  # the short port paths, which left ten port registers short of hold at the fast corner, so hold is repaired
  # again after it.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  repair_hold $hold_margin
  tally_cells "global route second repair"
  set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  write_db $out_dir/global_route.odb
  write_def $out_dir/global_route.def
  write_guides $out_dir/global_route.guide
  estimate_parasitics -global_routing
  set stage global_route
  source [file join [file dirname [info script]] report.tcl]
} else {
  # detailed routing
  source [file join [file dirname [info script]] long_nets.tcl]
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $out_dir/route.odb
  write_def $out_dir/route.def
}
