# placement figures behind the clock tree plan: each clock's sinks, their spread and density, and the way from its
# port to the farthest sink
source [file join [file dirname [info script]] clock_network.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {100 * $dbu}]

set out [open $::env(CLOCK_PLAN) w]
puts $out [join {clock registers gates macros width_um height_um port_x_um port_y_um farthest_um bins_100um
  sinks_per_bin_median sinks_per_bin_p90} \t]
foreach clock {clk_core clk_eth clk_reg} {
  set network [trace_clock_network $block $clock]
  set points {}
  foreach {iterm level} [concat [dict get $network registers] [dict get $network gates] [dict get $network macros]] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points $x $y
  }
  if {[llength $points] == 0} {
    error "clock plan: no sinks on $clock"
  }
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set xs {}
  set ys {}
  set farthest 0
  array unset bins
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $port_x) + abs($y - $port_y))}]
    incr bins([expr {$x / $bin}],[expr {$y / $bin}])
  }
  set counts [lsort -integer [lmap key [array names bins] {set bins($key)}]]
  set count [llength $counts]
  puts $out [join [list $clock [expr {[llength [dict get $network registers]] / 2}] \
    [expr {[llength [dict get $network gates]] / 2}] [expr {[llength [dict get $network macros]] / 2}] \
    [format %.0f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]] \
    [format %.0f [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]] \
    [format %.0f [expr {$port_x / double($dbu)}]] [format %.0f [expr {$port_y / double($dbu)}]] \
    [format %.0f [expr {$farthest / double($dbu)}]] $count [lindex $counts [expr {$count / 2}]] \
    [lindex $counts [expr {$count * 9 / 10}]]] \t]
}
close $out
