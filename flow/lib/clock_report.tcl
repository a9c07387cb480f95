set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

# extracted parasitics and propagated clocks
set ::clock_tree_built 1
read_spef -corner $corner $::env(SPEF_FILE)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock report: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# register skew as the timer sees it with the constraints' derates (early and late OCV): the latest late arrival
# less the earliest early arrival at the registers of each clock
set networks [dict create]
set derated_skew [dict create]
foreach clock $block_clocks {
  set network [trace_clock_network $block $clock]
  dict set networks $clock $network
  set late {}
  set early {}
  foreach {iterm level} [dict get $network registers] {
    set pin [sta_pin $iterm]
    set max_arrival [get_property $pin arrival_max_rise]
    set min_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $max_arrival] || ![string is double -strict $min_arrival]} {
      error "clock report: $clock has no derated arrival at [get_full_name $pin]"
    }
    lappend late $max_arrival
    lappend early $min_arrival
  }
  if {[llength $late] == 0} {
    error "clock report: $clock reaches no register"
  }
  dict set derated_skew $clock [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
}

# the derates are then taken off, so that each arrival is the plain delay of the tree at this corner
unset_timing_derate
set slew_limit 0.150
set figures [open $::env(CLOCK_FIGURES) w]
puts $figures "clock\tfigure\tvalue"

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

foreach clock $block_clocks {
  set network [dict get $networks $clock]
  puts $figures "$clock\tregister_skew_derated\t[format %.4f [dict get $derated_skew $clock]]"
  foreach {kind label} {registers register gates gate} {
    set arrivals {}
    set slews {}
    set levels {}
    foreach {iterm level} [dict get $network $kind] {
      set pin [sta_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        error "clock report: $clock has no arrival or slew at [get_full_name $pin]"
      }
      lappend arrivals $arrival
      lappend slews $slew
      lappend levels $level
    }
    if {[llength $arrivals] == 0} {
      if {$kind eq "registers"} {
        error "clock report: $clock reaches no register"
      }
      puts $figures "$clock\t${label}_pins\t0"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set slow_pins 0
    foreach slew $slews {
      if {$slew > $slew_limit} {
        incr slow_pins
      }
    }
    puts $figures "$clock\t${label}_pins\t[llength $arrivals]"
    puts $figures "$clock\t${label}_insertion_min\t[format %.4f [lindex $arrivals 0]]"
    puts $figures "$clock\t${label}_insertion_median\t[format %.4f [median $arrivals]]"
    puts $figures "$clock\t${label}_insertion_max\t[format %.4f [lindex $arrivals end]]"
    puts $figures "$clock\t${label}_skew\t[format %.4f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]"
    puts $figures "$clock\t${label}_slew_max\t[format %.4f [tcl::mathfunc::max {*}$slews]]"
    puts $figures "$clock\t${label}_slew_over\t$slow_pins"
    puts $figures "$clock\t${label}_levels_min\t[tcl::mathfunc::min {*}$levels]"
    puts $figures "$clock\t${label}_levels_max\t[tcl::mathfunc::max {*}$levels]"
  }
  puts $figures "$clock\tmacro_pins\t[expr {[llength [dict get $network macros]] / 2}]"

  # clock cells by master
  set count [dict create]
  set area [dict create]
  foreach inst [lsort -unique [dict get $network cells]] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $area $name]} {
      dict set area $name 0.0
    }
    dict incr count $name
    dict set area $name [expr {[dict get $area $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach master [lsort [dict keys $count]] {
    puts $figures "$clock\tcells:$master\t[dict get $count $master]"
    puts $figures "$clock\tarea:$master\t[format %.4f [dict get $area $master]]"
  }

  # routed length of every net of the tree, the port's own included
  set length 0
  foreach net [dict get $network nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "clock report: clock net [$net getName] of $clock is not routed"
    }
    incr length [$wire getLength]
  }
  puts $figures "$clock\tnets\t[llength [dict get $network nets]]"
  puts $figures "$clock\twire_length\t[format %.1f [expr {double($length) / $dbu}]]"
}
close $figures
puts "clock report: $corner figures in $::env(CLOCK_FIGURES)"
