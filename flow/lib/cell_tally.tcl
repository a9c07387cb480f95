# cell area and repair cells at each step, for the record of what each stage adds
proc tally_cells {label} {
  set area 0.0
  array set count {buffers 0 inverters 0 hold_delays 0 cells 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {__(fill|tap|decap|diode)} $name]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count(cells)
    if {[regexp {__(buf|clkbuf)_} $name]} {
      incr count(buffers)
    } elseif {[regexp {__(inv|clkinv)_} $name]} {
      incr count(inverters)
    } elseif {[regexp {__dlygate} $name]} {
      incr count(hold_delays)
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set line [format "%-28s cells %6d area %10.0f um2 buffers %6d inverters %6d hold_delays %5d" $label $count(cells) \
    [expr {$area / $dbu / $dbu}] $count(buffers) $count(inverters) $count(hold_delays)]
  puts "tally: $line"
  set file [open $::env(OUT_DIR)/reports/cell_tally.txt a]
  puts $file $line
  close $file
}
