# timing of the stage, at the slow corner and at the fast one where loaded
set mode $::env(FLOW_MODE)
if {![info exists stage]} {
  set stage place
  estimate_parasitics -placement
}
set report_dir $out_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_${mode}_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/${stage}_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_${mode}_electrical.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report_dir/${stage}_${mode}_unconstrained.txt
source [file join [file dirname [info script]] reset_chains.tcl]

# inputs that nothing reads, such as the ignored address bits, have no path to constrain once repair has taken
# their port buffers off
set unconstrained {}
foreach line [split [exec cat $report_dir/${stage}_${mode}_unconstrained.txt] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {[llength $loads] == 0} continue
  }
  # a register clock pin that a tie cell holds, as on the spare flip-flops (specification, section Spare cells), is
  # idle rather than unclocked, and sign-off's audit leaves such pins out too
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
  lappend unconstrained $line
}
if {[llength $unconstrained]} {
  error "$stage: [exec cat $report_dir/${stage}_${mode}_unconstrained.txt]"
}
set summary [open $report_dir/${stage}_${mode}_slack.txt w]
foreach clock $block_clocks {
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
if {[info exists corners]} {
  foreach corner $corners {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $summary [format "hold worst %s %.3f" $corner $worst]
  }
} else {
  puts $summary [format "hold worst %.3f" [sta::worst_slack -min]]
}
close $summary
puts [exec cat $report_dir/${stage}_${mode}_slack.txt]
