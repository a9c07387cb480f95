set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers beside the macro pins
# each register that drives a macro input straight is moved to just outside the macro's 4 um halo, across from its
# pin, and held there through the scan stitch and the timing-driven placement, so that its chain neighbours are
# near too. the address and mask pins are held to a transition that only a short wire meets, and the placer would
# otherwise leave the register beside the logic that feeds it.
set offset [expr {6 * $dbu}]
set macro_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  lassign [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] [[$macro getBBox] xMax] [[$macro getBBox] yMax]] left bottom right top
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential] || [llength [$net getBTerms]]} continue
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    if {$y - $bottom < $dbu} {
      set y [expr {$bottom - $offset - $height}]
      set x [expr {$x - $width / 2}]
    } elseif {$top - $y < $dbu} {
      set y [expr {$top + $offset}]
      set x [expr {$x - $width / 2}]
    } elseif {$x - $left < $dbu} {
      set x [expr {$left - $offset - $width}]
      set y [expr {$y - $height / 2}]
    } else {
      set x [expr {$right + $offset}]
      set y [expr {$y - $height / 2}]
    }
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend macro_registers $driver
  }
}
puts "macro registers: [llength $macro_registers] moved beside their pins"
