# clock insertion of the register clock pins, and the repair of the latest branches by clock buffer size
# the caller loads the parasitics and takes the derates off, so that an arrival is the plain delay of the tree. with
# several corners loaded, the latest arrival is the slow corner's. trace_clock_network comes from clock_network.tcl.

# register clock pins of one clock with their timing pins, as a list of iterm and pin pairs
proc clock_register_pins {block clock} {
  set pins {}
  foreach {iterm level} [dict get [trace_clock_network $block $clock] registers] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock insertion: no timing pin for $name"
    }
    lappend pins $iterm $pin
  }
  if {[llength $pins] == 0} {
    error "clock insertion: $clock reaches no register"
  }
  return $pins
}

# the latest arrival over the given register pins, with the iterm that has it
proc clock_latest {pins} {
  set latest -1e9
  set latest_iterm ""
  foreach {iterm pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock insertion: no arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_iterm $iterm
    }
  }
  return [list $latest $latest_iterm]
}

# arrivals over the target, latest first, as a list of arrival and pin name pairs
proc clock_late_registers {pins target} {
  set late {}
  foreach {iterm pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock insertion: no arrival at [get_full_name $pin]"
    }
    if {$arrival > $target} {
      lappend late [list $arrival [get_full_name $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $late]
}

# clock buffers between a register clock pin and its port, leaf first
proc clock_path_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set input [$inst findITerm A]
    } else {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $buffers
}

# the latest register of the clock sets the target: each move takes the one clock buffer on its path whose next
# larger size gives the clock's registers the earliest latest arrival, and keeps it only where that arrival falls by
# at least a picosecond. the moves end once the clock is within the target, when no buffer on the latest path gains,
# or after the given number of moves. returns the resized buffers as name, master before and master after.
proc repair_clock_insertion {block clock target moves} {
  global clock_tree_buffers
  set sizes $clock_tree_buffers
  set pins [clock_register_pins $block $clock]
  set changes {}
  for {set move 0} {$move < $moves} {incr move} {
    lassign [clock_latest $pins] latest iterm
    if {$latest <= $target} break
    set best_latest $latest
    set best ""
    foreach inst [clock_path_buffers $iterm] {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set larger [lindex $sizes [expr {$index + 1}]]
      replace_cell [$inst getName] $larger
      set trial [lindex [clock_latest $pins] 0]
      replace_cell [$inst getName] $master
      if {$trial < $best_latest - 0.001} {
        set best_latest $trial
        set best [list [$inst getName] $master $larger]
      }
    }
    if {$best eq ""} {
      puts [format "clock insertion: %s latest %.4f ns at %s, no clock buffer on its path gains" $clock $latest \
        [[$iterm getInst] getName]]
      break
    }
    replace_cell [lindex $best 0] [lindex $best 2]
    puts [format "clock insertion: %s %s %s to %s, latest %.4f to %.4f ns" $clock {*}$best $latest $best_latest]
    lappend changes $best
  }
  return $changes
}
