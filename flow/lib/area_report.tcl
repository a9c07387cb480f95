source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock network
set clock_cells [dict create]
foreach clock $block_clocks {
  foreach inst [dict get [trace_clock_network $block $clock] cells] {
    dict set clock_cells [$inst getName] 1
  }
}

# every instance by kind
# physical cells and macros stay out of the cell area, except the antenna diodes, which sign-off's cell area counts
set kinds {registers logic data_buffers clock_cells hold_delays antenna_diodes macros fill taps decaps}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell [regsub {^sky130_fd_sc_hd__} $name {}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name in $tech(fill_cells)} {
    set kind fill
  } elseif {$name eq $tech(tap_cell)} {
    set kind taps
  } elseif {$name in $tech(decap_cells)} {
    set kind decaps
  } elseif {$name eq $tech(diode_cell)} {
    set kind antenna_diodes
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set kind clock_cells
  } elseif {[$master isSequential]} {
    set kind registers
  } elseif {[string match dlygate* $cell]} {
    set kind hold_delays
  } elseif {[regexp {^(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$} $cell]} {
    set kind data_buffers
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_kinds {registers logic data_buffers clock_cells hold_delays}
set cell_count 0
set cell_area 0.0
foreach kind $cell_kinds {
  incr cell_count $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
if {$cell_count == 0 || $count(registers) == 0 || $count(clock_cells) == 0} {
  error "area report: no cells, registers or clock cells found in [$block getName]"
}

set report [open $::env(AREA_REPORT) w]
puts $report [format "%-34s %8s %14s %7s" kind cells "area (um2)" share]
foreach kind $cell_kinds {
  puts $report [format "%-34s %8d %14.1f %6.1f%%" [string map {_ " "} $kind] $count($kind) $area($kind) \
    [expr {100.0 * $area($kind) / $cell_area}]]
}
puts $report [format "%-34s %8d %14.1f" "cell area" $cell_count $cell_area]
puts $report [format "%-34s %8d %14.1f" "antenna diodes" $count(antenna_diodes) $area(antenna_diodes)]
puts $report [format "%-34s %8d %14.1f" "cell area with antenna diodes" [expr {$cell_count + $count(antenna_diodes)}] \
  [expr {$cell_area + $area(antenna_diodes)}]]
puts $report ""
foreach kind {macros taps fill decaps} {
  puts $report [format "%-34s %8d %14.1f" $kind $count($kind) $area($kind)]
}
close $report
puts [exec cat $::env(AREA_REPORT)]
