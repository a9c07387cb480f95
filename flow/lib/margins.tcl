# stage margins
# while a stage optimizes, each clock's setup uncertainty grows by the stage's share of its period, and the
# registers that take SRAM read data get a larger share. the plain values are put back before the stage reports.
# the shares come from the block's setup.

# synthesis reads the constraints in a scope of its own, so the plain uncertainties are taken from their text
set sdc_file [open $::env(SDC)]
if {![regexp {array set setup_uncertainty \{([^\}]*)\}} [read $sdc_file] -> values]} {
  error "margins: no setup uncertainties in $::env(SDC)"
}
close $sdc_file
array set setup_uncertainty $values
set sram_margin_pins {}

proc apply_stage_margin {stage} {
  global stage_share setup_uncertainty block_clocks
  foreach clock $block_clocks {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {$setup_uncertainty($clock) + $stage_share($stage) * $period}] \
      [get_clocks $clock]
  }
}

proc remove_stage_margin {} {
  global setup_uncertainty sram_margin_pins block_clocks
  foreach clock $block_clocks {
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  }
  if {[llength $sram_margin_pins]} {
    unset_clock_uncertainty -setup $sram_margin_pins
  }
  set sram_margin_pins {}
}

# sram read margin
# the registers that take a macro's read data get the larger share on their own clock pins. synthesis has no logic
# to build on these paths, so only the layout stages set it.
proc apply_sram_margin {stage} {
  global sram_share setup_uncertainty sram_margin_pins
  set count 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outputs [get_pins -quiet [$macro getName]/dout*]
    if {$outputs eq ""} continue
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if {$clock_pin eq ""} continue
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} continue
      set clock [lindex $clocks 0]
      set period [get_property $clock period]
      set extra [expr {$setup_uncertainty([get_name $clock]) + $sram_share($stage) * $period}]
      set_clock_uncertainty -setup $extra $clock_pin
      lappend sram_margin_pins $clock_pin
      incr count
    }
  }
  if {$count == 0} {
    error "margins: no register takes macro read data"
  }
  puts "margins: $stage, $count sram read registers"
}
