# stage margins
# while a stage optimizes, each clock's setup uncertainty grows by the stage's margin, and the registers beside the
# macros and the clock gates get their own margins on their clock pins. the plain values are put back before the
# stage reports. the block's margins file is the one that the margin check reads.
set margin_file [open [file join $::env(BLOCK_DIR) stage_margins.tsv]]
gets $margin_file
while {[gets $margin_file line] >= 0} {
  lassign [split $line "\t"] margin_stage margin_class margin_check value
  set stage_margin($margin_stage,$margin_class,$margin_check) $value
}
close $margin_file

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

# the register behind a net, straight or through buffers and hold delays, or nothing
proc register_behind {net} {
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
      return [string map {\\ {}} [$driver getName]]
    }
    if {![string match *__buf_* [$master getName]] && ![string match *__dlygate* [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# registers that take a macro's read data, and registers that drive a macro input
proc sram_registers {} {
  set read_endpoints {}
  set write_registers {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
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
  return [list [dict keys $read_endpoints] [dict keys $write_registers]]
}

# margins on register clock pins
# the SRAM read and write registers and the clock gates each get their class's margin on their own clock pin, where
# it is larger than the stage's. synthesis has no logic to build on the macro paths, so only the layout stages set
# these.
proc apply_sram_margin {stage} {
  global stage_margin setup_uncertainty margin_pins
  lassign [sram_registers] read_endpoints write_registers
  set pin_margins {}
  foreach register $write_registers {
    dict set pin_margins $register/CLK $stage_margin($stage,sram_write,setup)
  }
  foreach endpoint $read_endpoints {
    dict set pin_margins [string range $endpoint 0 [string last / $endpoint]-1]/CLK $stage_margin($stage,sram_read,setup)
  }
  foreach gate [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
    dict set pin_margins [get_full_name $gate]/CLK $stage_margin($stage,clock_gate,setup)
  }

  set count 0
  dict for {name margin} $pin_margins {
    if {$margin <= $stage_margin($stage,data,setup)} continue
    set clock_pin [get_pins -quiet $name]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set_clock_uncertainty -setup [expr {$setup_uncertainty([get_name [lindex $clocks 0]]) + $margin}] $clock_pin
    lappend margin_pins $clock_pin
    incr count
  }
  puts "margins: $stage, [dict size $pin_margins] clock pins beside the macros and on clock gates, $count above the stage margin"
}
