# long nets off met1
# a signal net whose pins span more than the block's long net length is held to met2 to met4, so that met1 carries
# local wiring only. the span is the half perimeter of the net's pins as placed.
proc long_signal_nets {length} {
  set block [ord::get_db_block]
  set limit [expr {round($length * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    if {[$box getDX] + [$box getDY] > $limit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set long_nets [long_signal_nets $long_net_length]
keep_nets_on_layers $long_nets met2-met4
puts "long nets: [llength $long_nets] nets over $long_net_length um held to met2-met4"
