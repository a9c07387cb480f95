# stage margins
# while a stage optimizes, each clock's setup uncertainty grows by the stage's margin for local data, and the
# registers of the classes with larger margins get theirs on their own clock pins. the plain values are put back
# before the stage reports. the block's margins file is the one that the margin check reads.
set margin_file [open [file join $::env(BLOCK_DIR) stage_margins.tsv]]
gets $margin_file
while {[gets $margin_file line] >= 0} {
  lassign [split $line "\t"] margin_stage margin_class margin_check value
  set stage_margin($margin_stage,$margin_class,$margin_check) $value
}
close $margin_file

# side of the macro field and role of each unit and port
set sides_file [open [file join $::env(BLOCK_DIR) unit_sides.tsv]]
gets $sides_file
while {[gets $sides_file line] >= 0} {
  lassign [split $line "\t"] unit side role
  set unit_place($unit) [list $side $role]
}
close $sides_file

# synthesis reads the constraints in a scope of its own, so the plain uncertainties are taken from their text
set sdc_file [open $::env(SDC)]
if {![regexp {array set setup_uncertainty \{([^\}]*)\}} [read $sdc_file] -> values]} {
  error "margins: no setup uncertainties in $::env(SDC)"
}
close $sdc_file
array set setup_uncertainty $values
set margin_pins {}

# synthesis aims at 15 % of each period rather than at its margin. the synthesized netlist is timed without wires,
# and a larger aim only moved the loss from synthesis to sign-off up with it.
proc apply_stage_margin {stage} {
  global stage_margin setup_uncertainty block_clocks
  foreach clock $block_clocks {
    set margin $stage_margin($stage,data,setup)
    if {$stage eq "synthesis"} {
      set margin [expr {0.15 * [get_property [get_clocks $clock] period]}]
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty($clock) + $margin}] [get_clocks $clock]
  }
}

proc remove_stage_margin {} {
  global setup_uncertainty margin_pins block_clocks
  foreach clock $block_clocks {
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  }
  if {[llength $margin_pins]} {
    unset_clock_uncertainty -setup $margin_pins
  }
  set margin_pins {}
}

# the register behind a net, straight or through buffers, hold delays and inverter pairs, or nothing
# hold repair builds its delays from clock buffers too, and a register behind one of them was classed as data from
# the clock tree on. setup repair at placement can put an inverter pair between a write register and its macro pin.
proc register_behind {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return [expr {$inverted ? "" : [string map {\\ {}} [$driver getName]]}]
    }
    if {[regexp {__(clk|buf)?inv_} [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# registers that take a macro's read data, registers that drive a macro input, and the macros
proc sram_registers {} {
  set read_endpoints {}
  set write_registers {}
  set macros {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    dict set macros [string map {\\ {}} [$macro getName]] 1
    foreach endpoint [get_fanout -from [get_pins -quiet [$macro getName]/dout*] -endpoints_only] {
      dict set read_endpoints [get_full_name $endpoint] 1
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set register [register_behind [$iterm getNet]]
      if {$register ne ""} {
        dict set write_registers $register 1
      }
    }
  }
  if {[dict size $read_endpoints] == 0 || [dict size $write_registers] == 0} {
    error "margins: no register beside the macros"
  }
  return [list [dict keys $read_endpoints] [dict keys $write_registers] [dict keys $macros]]
}

# side and role of a pin or port
# the longest unit that holds the name decides, with indices dropped. top-level cells such as the scan-mode reset
# muxes are on neither side, and any other name outside the table stops the stage.
proc unit_place {name} {
  global unit_place
  set parts [split [regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {}] .]
  if {[string first / $name] >= 0 && [llength $parts] == 1} {
    return {any logic}
  }
  for {set last [expr {[llength $parts] - 1}]} {$last >= 0} {incr last -1} {
    set unit [join [lrange $parts 0 $last] .]
    if {[info exists unit_place($unit)]} {
      return $unit_place($unit)
    }
  }
  error "margins: $name is in no unit of unit_sides.tsv"
}

# data endpoint class
# a port at either end comes first, then a startpoint across the macro field, then a peer view among the startpoints.
proc data_class {endpoint} {
  lassign [unit_place $endpoint] end_side end_role
  if {$end_role eq "port"} {
    return port
  }
  set class data
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    lassign [unit_place [get_full_name $start]] start_side start_role
    if {$start_role eq "clock"} continue
    if {$start_role eq "port"} {
      return port
    }
    if {$start_side ne "any" && $end_side ne "any" && $start_side ne $end_side} {
      set class crossing
    } elseif {$start_role eq "view" && $class eq "data"} {
      set class view
    }
  }
  return $class
}

# endpoint class
# a macro's own input pins form a class of their own: the repairs after the clock tree stage put buffers in front of
# them against the macros' pin slew limit, which adds delay that the data class's margin does not cover.
proc endpoint_class {path endpoint sram_read sram_write sram_macros} {
  set role [$path check_role]
  if {$role in {recovery removal}} {
    return reset
  }
  if {$role in {setup hold}} {
    if {[string match */GATE $endpoint]} {
      return clock_gate
    }
    if {[dict exists $sram_read $endpoint]} {
      return sram_read
    }
    if {[dict exists $sram_write [string range $endpoint 0 [string last / $endpoint]-1]]} {
      return sram_write
    }
    if {[dict exists $sram_macros [string range $endpoint 0 [string last / $endpoint]-1]]} {
      return sram_input
    }
  }
  return [data_class $endpoint]
}

# classes of all setup endpoints
proc setup_endpoint_classes {} {
  lassign [sram_registers] read_endpoints write_registers macros
  set sram_macros {}
  foreach macro $macros {
    dict set sram_macros $macro 1
  }
  set sram_read {}
  foreach endpoint $read_endpoints {
    dict set sram_read $endpoint 1
  }
  set sram_write {}
  foreach register $write_registers {
    dict set sram_write $register 1
  }
  set classes {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $classes $endpoint]} {
      dict set classes $endpoint [endpoint_class $path $endpoint $sram_read $sram_write $sram_macros]
    }
  }
  return $classes
}

# margins on register and macro clock pins
# a register takes the largest class margin of its endpoints where that passes the local data margin, and so does a
# macro port's clock pin (clk0 or clk1, by the digit of the input pin's name) for the inputs of that port. output
# ports have no clock pin and keep the local margin. the reset margin is not set, because a recovery check shares the
# uncertainty of its clock pin with the data checks.
proc apply_class_margins {stage} {
  global stage_margin setup_uncertainty margin_pins
  set local_margin $stage_margin($stage,data,setup)
  set pin_margins {}
  set counts {}
  dict for {endpoint class} [setup_endpoint_classes] {
    dict incr counts $class
    if {$class eq "reset"} continue
    set margin $stage_margin($stage,$class,setup)
    if {$margin <= $local_margin || [string first / $endpoint] < 0} continue
    set clock_pin [string range $endpoint 0 [string last / $endpoint]-1]/CLK
    if {$class eq "sram_input"} {
      if {![regexp {/[a-z]+([0-9])(\[[0-9]+\])?$} $endpoint -> port]} {
        error "margins: no port number in the macro input $endpoint"
      }
      set clock_pin [string range $endpoint 0 [string last / $endpoint]-1]/clk$port
    }
    if {![dict exists $pin_margins $clock_pin] || [dict get $pin_margins $clock_pin] < $margin} {
      dict set pin_margins $clock_pin $margin
    }
  }

  set count 0
  dict for {name margin} $pin_margins {
    set clock_pin [get_pins -quiet $name]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set_clock_uncertainty -setup [expr {$setup_uncertainty([get_name [lindex $clocks 0]]) + $margin}] $clock_pin
    lappend margin_pins $clock_pin
    incr count
  }
  puts "margins: $stage, setup endpoints by class: $counts"
  puts "margins: $stage, $count clock pins above the local data margin of $local_margin ns"
}
