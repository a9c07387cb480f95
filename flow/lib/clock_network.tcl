# registers and macros end the trace, and clock gates pass it on from CLK to GCLK. each sink and gate pin is kept
# with its level, the number of cells between it and the port.
proc trace_clock_network {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock network: no net on port $port_name"
  }
  set network [dict create cells {} nets {} registers {} gates {} macros {}]
  set visited [dict create]
  set queue [list [$port getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    dict lappend network nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend network macros $iterm $level
      } elseif {[string match *dlclkp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict lappend network gates $iterm $level
        dict lappend network cells $inst
        lappend queue [[$inst findITerm GCLK] getNet] [expr {$level + 1}]
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        dict lappend network registers $iterm $level
      } else {
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        # antenna diodes sit on the clock nets but drive nothing
        if {[llength $outputs] == 0} continue
        dict lappend network cells $inst
        foreach output $outputs {
          lappend queue $output [expr {$level + 1}]
        }
      }
    }
  }
  return $network
}
