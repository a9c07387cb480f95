set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers beside the port pins
# each register that takes an input port straight, or drives an output port straight, is moved to the core's edge
# across from its pin and held there through the scan stitch and the timing-driven placement. the port's budget is
# then spent on the pin's own wire, and no port path needs repeaters or hold delays ahead of its register.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set inset [expr {round($port_register_inset * $dbu)}]

proc port_side_location {pin_box core_box inset width height} {
  lassign $pin_box pin_x pin_y
  lassign $core_box left bottom right top
  set distances [list [expr {$pin_x - $left}] west [expr {$right - $pin_x}] east \
    [expr {$pin_y - $bottom}] south [expr {$top - $pin_y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  switch $side {
    west  { return [list [expr {$left + $inset}] [expr {$pin_y - $height / 2}]] }
    east  { return [list [expr {$right - $inset - $width}] [expr {$pin_y - $height / 2}]] }
    south { return [list [expr {$pin_x - $width / 2}] [expr {$bottom + $inset}]] }
    north { return [list [expr {$pin_x - $width / 2}] [expr {$top - $inset - $height}]] }
  }
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[lsearch -glob $port_register_skip $name] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend registers $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > 4} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_center [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  foreach register $registers {
    if {$register in $port_registers} continue
    set master [$register getMaster]
    $register setLocation {*}[port_side_location $pin_center $core_box $inset [$master getWidth] [$master getHeight]]
    $register setPlacementStatus FIRM
    lappend port_registers $register
  }
}
puts "port registers: [llength $port_registers] moved beside their pins"
