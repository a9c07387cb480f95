read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }
}

set report [open $::env(OUTLINE_REPORT) w]
puts $report "die [microns [$block getDieArea]]"
puts $report "core [microns [$block getCoreArea]]"

# placed area by kind of master
foreach kind {macros taps cells} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    BLOCK* {
      set kind macros
    }
    CORE_WELLTAP {
      set kind taps
    }
    default {
      set kind cells
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach kind {macros taps cells} {
  puts $report [format "%s %d %.3f" $kind $count($kind) $area($kind)]
}
close $report
