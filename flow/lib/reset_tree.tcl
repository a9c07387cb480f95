set block [ord::get_db_block]
set dbu [$block getDefUnits]

# tree sizes
# a level's cluster holds at most size loads in a box whose width plus height is at most span. the first row sets
# the leaves that drive the reset pins, the second every level above them.
set reset_tree_min_loads 64
set reset_tree_levels {
  {40 400 sky130_fd_sc_hd__buf_8}
  {4 1600 sky130_fd_sc_hd__buf_16}
}
# a buf_16 that drives 1,250 um of wire at the estimate's 0.95 ohm and 0.17 fF per um gives about 0.6 ns of slew at
# the far end at the slow corner, inside the limit of 1.0 ns less the 10 % that repair keeps in hand
set reset_trunk_step 1250

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# net behind a pin, through buffers
proc reset_root {iterm} {
  set net [$iterm getNet]
  while {[set driver [reset_driver $net]] ne "" && [reset_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# buffers that a net drives, straight or through other buffers
proc reset_buffers_below {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![reset_buffer [$iterm getInst]]} continue
      lappend buffers [$iterm getInst]
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $buffers
}

# reset nets with their count of asynchronous reset and set pins
set reset_counts {}
foreach inst [$block getInsts] {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict incr reset_counts [reset_root $iterm]
  }
}

# split loads {pin x y} at the median of the longer side until each cluster fits
proc reset_clusters {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $span)} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  concat [reset_clusters [lrange $loads 0 $half-1] $size $span] [reset_clusters [lrange $loads $half end] $size $span]
}

proc reset_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# trees
# the buffers that placement put on these nets are taken out first, and every load is clustered anew from where it
# stands. the tree's buffers and nets are kept from later repairs, which would otherwise rebuild chains on them.
set tree_count 0
dict for {root count} $reset_counts {
  set driver [reset_driver $root]
  if {$count < $reset_tree_min_loads || $driver eq ""} continue
  set old_buffers [reset_buffers_below $root]
  if {[llength $old_buffers]} {
    remove_buffers [lmap inst $old_buffers {sta::db_to_sta_inst $inst}]
  }
  set root [$driver getNet]
  set tree_nets [list $root]
  set tree_buffers {}

  set loads [lmap pin [get_pins -of_objects [sta::db_to_sta_net $root] -filter "direction == input"] {reset_place $pin}]
  set load_count [llength $loads]
  set level 0
  while {[llength $loads] > 1} {
    lassign [lindex $reset_tree_levels [expr {min($level, 1)}]] size span cell
    incr level
    # where no two loads are within the span, as near the root, the span is doubled until some are
    while {[llength [set clusters [reset_clusters $loads $size [expr {$span * $dbu}]]]] == [llength $loads]} {
      set span [expr {2 * $span}]
    }

    # a load alone in its cluster moves up a level rather than getting a buffer of its own
    set next_loads {}
    foreach cluster $clusters {
      if {[llength $cluster] == 1} {
        lappend next_loads [lindex $cluster 0]
        continue
      }
      set x 0
      set y 0
      foreach load $cluster {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {double($x) / [llength $cluster] / $dbu}]
      set y [expr {double($y) / [llength $cluster] / $dbu}]
      set buffer [insert_buffer -load_pins [lmap load $cluster {lindex $load 0}] -buffer_cell $cell \
        -location [list $x $y] -buffer_name reset${tree_count}_l${level}_ -net_name reset${tree_count}_l${level}_]
      set inst [sta::sta_to_db_inst $buffer]
      lappend tree_buffers $buffer
      lappend tree_nets [[$inst findITerm X] getNet]
      lappend next_loads [reset_place [sta::db_to_sta_pin [$inst findITerm A]]]
    }
    set loads $next_loads
  }

  # the top of the tree stands at the middle of its loads, far from the synchronizer's multiplexer. the wire between
  # them is a trunk of upper-size buffers, one beside the multiplexer and the others evenly along the way, no more
  # than the trunk step apart, so that no stretch of it is left to repair, which had strung six buffers along it.
  lassign [reset_place [lindex [get_pins -of_objects [sta::db_to_sta_net $root] -filter "direction == input"] 0]] top_pin top_x top_y
  set box [[$driver getInst] getBBox]
  set from_x [$box xMin]
  set from_y [$box yMin]
  set distance [expr {abs($top_x - $from_x) + abs($top_y - $from_y)}]
  set steps [expr {max(1, int(ceil(double($distance) / ($reset_trunk_step * $dbu))))}]
  set load $top_pin
  for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set x [expr {($from_x + ($top_x - $from_x) * $step / double($steps)) / $dbu}]
    set y [expr {($from_y + ($top_y - $from_y) * $step / double($steps)) / $dbu}]
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell [lindex $reset_tree_levels 1 2] -location [list $x $y] \
      -buffer_name reset${tree_count}_trunk_ -net_name reset${tree_count}_trunk_]
    set inst [sta::sta_to_db_inst $buffer]
    lappend tree_buffers $buffer
    lappend tree_nets [[$inst findITerm X] getNet]
    set load [sta::db_to_sta_pin [$inst findITerm A]]
  }
  set_dont_touch $tree_buffers
  set_dont_touch [lmap net [lrange $tree_nets 1 end] {sta::db_to_sta_net $net}]
  puts [format "reset tree %d: net %s from %s, %d reset pins, %d loads, %d buffers in %d levels and a trunk of %d over %.0f um, %d placement buffers removed" \
    $tree_count [$root getName] [[$driver getInst] getName] $count $load_count [llength $tree_buffers] $level $steps \
    [expr {double($distance) / $dbu}] [llength $old_buffers]]
  incr tree_count
}
