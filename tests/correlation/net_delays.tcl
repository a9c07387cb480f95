source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set least_length_um 100.0
set stage $::env(CORRELATION_STAGE)
set output $::env(CORRELATION_FILE)

# parasitics of the stage
switch $stage {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # the guides that the detailed router followed, written by the global-route stage
    read_guides $::env(GUIDE_FILE)
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(SPEF_FILE)
  }
  default {
    error "net delays: unknown stage $stage"
  }
}

# rise and fall arrival of a pin in ns with six decimals, or nothing where it has none
proc arrivals {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    return {}
  }
  return [list $rise $fall]
}

# worst driver to load wire delay of each signal net over the least length
set channel [open $output w]
puts $channel "net\tlength_um\tloads\tdelay_ns\tload"
set written 0
set untimed 0
set clocked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$length < $least_length_um} continue

  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [get_ports [$bterm getName]]
    } else {
      lappend loads [get_ports [$bterm getName]]
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    incr untimed
    continue
  }

  # clock nets are left to the tree's own report
  set is_clock 0
  foreach pin [concat $drivers $loads] {
    if {[get_property $pin is_clock]} {
      set is_clock 1
      break
    }
  }
  if {$is_clock} {
    incr clocked
    continue
  }
  set source [arrivals [lindex $drivers 0]]
  if {$source eq ""} {
    incr untimed
    continue
  }

  set worst ""
  set worst_load ""
  foreach load $loads {
    set sink [arrivals $load]
    if {$sink eq ""} continue
    set delay [expr {max([lindex $sink 0] - [lindex $source 0], [lindex $sink 1] - [lindex $source 1])}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
      set worst_load [get_full_name $load]
    }
  }
  if {$worst eq ""} {
    incr untimed
    continue
  }
  puts $channel [format "%s\t%.2f\t%d\t%.6f\t%s" [$net getName] $length [llength $loads] $worst $worst_load]
  incr written
}
close $channel
puts "net delays: $stage, $written nets over $least_length_um um, $clocked clock nets and $untimed without timing left out"
if {$written == 0} {
  error "net delays: no timed net over $least_length_um um"
}
