set block [ord::get_db_block]

# macro clock pins
# the tree builder would clock the macros well ahead of the registers beside them. their clock pins are taken off
# before the tree is built and joined after it to the leaf net of the register that drives the same port's address.
# repair against the macros' pin slew limit can put buffers between that register and the pin.
proc macro_port_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![string match *__buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set macro_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach {clock_pin port_pins} {clk0 {addr0* csb0} clk1 {addr1* csb1}} {
    set driver ""
    foreach iterm [$macro getITerms] {
      if {$driver ne "" || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {![string match [lindex $port_pins 0] $name] && $name ne [lindex $port_pins 1]} continue
      set driver [macro_port_register $iterm]
    }
    if {$driver eq ""} {
      error "cts: no register beside the $clock_pin port of [$macro getName]"
    }
    set clock_term [$macro findITerm $clock_pin]
    lappend macro_clocks $clock_term $driver
    $clock_term disconnect
  }
}

# clock trees
set_placement_padding -masters $tech(tie_cell) -left 1 -right 1
clock_tree_synthesis -root_buf $tech(clock_root) -buf_list $clock_tree_buffers -sink_clustering_size $clock_leaf_pins \
  -sink_clustering_max_diameter $clock_leaf_span {*}[clock_tree_limits $clock_slew_limit $clock_skew_limit]

# macro clock buffers
# each macro clock pin gets a buffer of its own on its register's leaf, since its load on the shared leaf gave that
# leaf the slowest clock edges of the block. that leaf runs along the macro's edge in a channel, and its routed wire
# came out longer than its estimate, so that its registers missed 150 ps at the typical corner on two layouts while
# the estimate met the aim. its driver is therefore taken at the largest size.
set index 0
set largest [lindex $tech(clock_buffers) end]
foreach {clock_term register} $macro_clocks {
  set leaf [[$register findITerm CLK] getNet]
  $clock_term connect $leaf
  set pin [[$clock_term getInst] getName]/[[$clock_term getMTerm] getName]
  insert_buffer -load_pins [list $pin] -buffer_cell [lindex $tech(clock_buffers) 1] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  set driver [[$leaf getFirstOutput] getInst]
  if {[string match *clkbuf* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne $largest} {
    replace_cell [$driver getName] $largest
  }
  incr index
}

# gated clocks with no buffer
# the tree builder can leave a gate of a few registers driving them straight, and sign-off asks for a tree on every
# clock. each such gate gets one clock buffer at its output.
set added 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  insert_buffer -net [$net getName] -buffer_cell [lindex $tech(clock_buffers) 0] \
    -buffer_name clock_leaf_buffer -net_name clock_leaf
  incr added
}
puts "cts: $added gated clocks given a buffer"
