source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# first placement, for the stitch
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
global_placement -density 0.4 -skip_routability
source [file join [file dirname [info script]] scan_stitch.tcl]

# timing-driven placement
estimate_parasitics -placement
global_placement -incremental -timing_driven -routability_driven -density 0.4
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

# repair and legalize
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# slow corner timing
estimate_parasitics -placement
set report_dir $out_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -unconstrained_endpoints -no_clock -loops > $report_dir/place_unconstrained.txt
if {[file size $report_dir/place_unconstrained.txt] > 0} {
  error "place: [exec cat $report_dir/place_unconstrained.txt]"
}
set summary [open $report_dir/place_slack.txt w]
foreach clock {clk_core clk_eth clk_reg} {
  set worst 1e9
  set total 0.0
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr endpoints
  }
  puts $summary [format "%s wns %.3f tns %.3f endpoints %d" $clock $worst $total $endpoints]
}
puts $summary [format "hold worst %.3f" [sta::worst_slack -min]]
close $summary
puts [exec cat $report_dir/place_slack.txt]
