# slack beyond the aims
# timing-driven placement and setup repair give the slack that paths keep beyond their aim to area and power. on
# the placement of release 1.1 with the margins by class, setup repair added 15,000 um2 of cells with it and
# 34,000 um2 without.
set_opt_config -spend_slack 1

# area and power recovery
# after setup repair, with the stage's margins still raised, every path that keeps slack beyond them gives it up
# for smaller cells and fewer buffers.
proc recover_area {} {
  repair_timing -recover_power 100
}

# slack kept after the clock tree
# the clock tree margins are measured from each end's slack after the tree, so later repair mends only what fails.
# with slack given up on global routes as well, 44 crossing ends lost up to 2.65 ns from the tree to sign-off, on a
# high-fanout enable whose inverters were sized down from 12 to 2 while its end kept 5.2 ns.
proc keep_slack {} {
  set_opt_config -spend_slack 0
}

# layer range of long nets
# set_net_routing holds both routers and the repairs to the range; buffers put on such a net later take it over.
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}

# hold repair before routing
# without -hold_missed_only the repair also pads ends that meet the margin: on global routes it put 1,355 buffers
# on ends whose worst slack was +0.028 ns against a margin of 0.1 ns.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# global route on the tracks alone
# without -keep_to_tracks the router adds closer tracks on met3 and met4 once its rounds leave overflow, so the first
# route would hide a floorplan that the tracks cannot carry. congestion is accepted here and judged from the report.
proc route_on_tracks {args} {
  global_route -keep_to_tracks -allow_congestion {*}$args
}

# clock tree limits
# -max_sink_slew holds the register pins to the slew limit, and the builder aims at 9/10 of it with extraction rules
# read. -max_skew includes its reserve for routing, which CTS-0911 reports.
proc clock_tree_limits {slew skew} {
  list -max_slew $slew -max_sink_slew $slew -max_skew $skew
}

# violations of the routed design
# the detailed router counts the violations of every wire in the design against the rules and routes nothing, so
# wires drawn by a script are judged by the same rules as its own.
proc route_violations {report} {
  detailed_route -output_drc $report -check_only
}
