# cell levels of each clock tree, from its port to the register clock pins, and the latest register arrival at the
# slow corner on placement estimates with the derates off, written as a table
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] clock_insertion.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
unset_timing_derate

set block [ord::get_db_block]
set table [open $::env(TREE_LEVELS).part w]
puts $table "clock\tlevel_min\tlevel_max\tregisters\tinsertion_max"
foreach clock $block_clocks {
  set levels {}
  foreach {iterm level} [dict get [trace_clock_network $block $clock] registers] {
    lappend levels $level
  }
  if {[llength $levels] == 0} {
    error "tree levels: $clock reaches no register"
  }
  set latest [lindex [clock_latest [clock_register_pins $block $clock]] 0]
  puts $table "$clock\t[tcl::mathfunc::min {*}$levels]\t[tcl::mathfunc::max {*}$levels]\t[llength $levels]\t[format %.4f $latest]"
}
close $table
file rename -force $::env(TREE_LEVELS).part $::env(TREE_LEVELS)
