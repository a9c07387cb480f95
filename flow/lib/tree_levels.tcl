# cell levels of each clock tree, from its port to the register clock pins, written as a table
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set block [ord::get_db_block]
set table [open $::env(TREE_LEVELS).part w]
puts $table "clock\tlevel_min\tlevel_max\tregisters"
foreach clock $block_clocks {
  set levels {}
  foreach {iterm level} [dict get [trace_clock_network $block $clock] registers] {
    lappend levels $level
  }
  if {[llength $levels] == 0} {
    error "tree levels: $clock reaches no register"
  }
  puts $table "$clock\t[tcl::mathfunc::min {*}$levels]\t[tcl::mathfunc::max {*}$levels]\t[llength $levels]"
}
close $table
file rename -force $::env(TREE_LEVELS).part $::env(TREE_LEVELS)
