# slow corner timing of the placed design
set mode $::env(FLOW_MODE)
estimate_parasitics -placement
set report_dir $out_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_${mode}_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/place_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_${mode}_electrical.txt
check_setup -unconstrained_endpoints -no_clock -loops > $report_dir/place_${mode}_unconstrained.txt
if {[file size $report_dir/place_${mode}_unconstrained.txt] > 0} {
  error "place: [exec cat $report_dir/place_${mode}_unconstrained.txt]"
}
set summary [open $report_dir/place_${mode}_slack.txt w]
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
puts [exec cat $report_dir/place_${mode}_slack.txt]
