# buffer chains on reset nets
# walks back from every asynchronous reset and set pin through buffers to the net that drives them all, and counts
# the longest run of buffers that each drive one load. on a net with reset_chain_loads pins or more, a run longer
# than reset_chain_limit is an error, because only repair builds such chains and the reset trees have none. the
# small nets of the reset ports, where a run is a string of repeaters to a far flop, are listed only.
set reset_chain_loads 64
set reset_chain_limit 2

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set chain_buffer_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set chain_buffer_cells [get_name $cell] 1
  }
}

# per driving net: pins, deepest buffer level, longest run and its buffers
set chain_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set run 0
    set depth 0
    set path {}
    set worst {0 {}}
    while {[set driver [chain_driver $net]] ne "" && [dict exists $chain_buffer_cells [[$driver getMaster] getName]]} {
      incr depth
      set run [expr {[chain_fanout $net] == 1 ? $run + 1 : 0}]
      lappend path [$driver getName]
      if {$run > [lindex $worst 0]} {
        set worst [list $run [lreverse [lrange $path end-[expr {$run - 1}] end]]]
      }
      set net [[$driver findITerm A] getNet]
    }
    set root [$net getName]
    if {![dict exists $chain_roots $root]} {
      dict set chain_roots $root {0 0 0 {}}
    }
    lassign [dict get $chain_roots $root] pins deepest run buffers
    if {[lindex $worst 0] > $run} {
      lassign $worst run buffers
    }
    dict set chain_roots $root [list [expr {$pins + 1}] [expr {max($deepest, $depth)}] $run $buffers]
  }
}
if {[dict size $chain_roots] == 0} {
  error "reset chains: no reset or set pin found"
}

set chain_errors {}
dict for {root values} $chain_roots {
  lassign $values pins deepest run buffers
  set line [format "reset chains: net %s, %d pins, up to %d buffers deep, longest run of single-load buffers %d" \
    $root $pins $deepest $run]
  if {$run > 0} {
    append line " ([join $buffers { -> }])"
  }
  puts $line
  if {$pins >= $reset_chain_loads && $run > $reset_chain_limit} {
    lappend chain_errors $line
  }
}
if {[llength $chain_errors]} {
  error "reset chains: runs over $reset_chain_limit buffers\n[join $chain_errors \n]"
}
