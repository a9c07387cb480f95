source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set least_length_um 100.0
set correlation_dir $::env(CORRELATION_DIR)
file mkdir $correlation_dir

# rise and fall arrival of a pin, or nothing where it has none
proc arrivals {pin} {
  if {$pin eq ""} {
    return {}
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    return {}
  }
  return [list $rise $fall]
}

# worst driver to load wire delay of each signal net over the least length, from the pins' arrivals
proc write_delays {path} {
  set file [open $path w]
  puts $file "net\tlength_um\tloads\tdelay_ns"
  set written 0
  set untimed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $::dbu}]
    if {$length < $::least_length_um} continue

    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver [get_pins -quiet [$iterm getName]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins -quiet [$iterm getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend driver [get_ports -quiet [$bterm getName]]
      } else {
        lappend loads [get_ports -quiet [$bterm getName]]
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      incr untimed
      continue
    }
    # clock nets are ideal before the tree is built, so their arrivals say nothing of the wire
    set driver_pin [lindex $driver 0]
    set clocked 0
    foreach pin [concat $driver $loads] {
      if {$pin ne "" && [get_property $pin is_clock]} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set source [arrivals $driver_pin]
    if {$source eq ""} {
      incr untimed
      continue
    }

    set worst ""
    foreach load $loads {
      set sink [arrivals $load]
      if {$sink eq ""} continue
      set delay [expr {max([lindex $sink 0] - [lindex $source 0], [lindex $sink 1] - [lindex $source 1])}]
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
      }
    }
    if {$worst eq ""} {
      incr untimed
      continue
    }
    puts $file [format "%s\t%.2f\t%d\t%.6f" [$net getName] $length [llength $loads] $worst]
    incr written
  }
  close $file
  puts "net delays: $written nets over $::least_length_um um in $path, $untimed without timing"
  if {$written == 0} {
    error "net delays: no timed net over $::least_length_um um"
  }
}

foreach stage $::env(CORRELATION_STAGES) {
  switch $stage {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      # the block's capacity adjustments, as the route stage sets them, so that the estimate sees the same global routes
      if {[llength $layer_adjustments] == 0} {
        error "net delays: no layer adjustments in $::env(BLOCK_DIR)/setup.tcl"
      }
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      set_routing_layers -signal $signal_layers -clock $signal_layers
      global_route
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef $::env(SPEF_FILE)
    }
    default {
      error "net delays: unknown stage $stage"
    }
  }
  write_delays $correlation_dir/$stage.tsv
}
