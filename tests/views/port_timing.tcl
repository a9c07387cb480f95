source $::env(TECH_DIR)/tech.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

set subject $::env(VIEW_SOURCE)
if {$subject eq "block"} {
  # the routed netlist and its parasitics at this corner alone
  read_liberty $tech(lib_$corner)
  foreach lib $tech(sram_lib) {
    read_liberty $lib
  }
  read_verilog $view_dir/peacock.v
  link_design peacock
  read_spef $view_dir/peacock_$corner.spef
} else {
  # the timing model as one cell under a top with the same ports
  read_liberty $view_dir/peacock_$corner.lib
  set declarations {}
  set netlist [open $view_dir/peacock.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations $line
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  set top [file join $::env(CHECK_DIR) model_$corner.v]
  set file [open $top w]
  puts $file "module peacock_model ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  peacock u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design peacock_model
}

# constraints of the functional mode without port budgets, drivers or uncertainty
# the port timing is measured from each clock's edge at its port, as a timing model gives it. the resets' bound
# ignores clock latency, which no model arc can carry, so they are timed as plain recovery checks on both sides. the
# model's clock-to-output arcs carry no derate, so the design-wide derates apply to the model cell as they would at a
# top. the model holds no SRAM cells, and their derates are in its arcs already.
set kept {}
set budgets {}
set file [open $view_dir/peacock_func.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in {set_input_delay set_output_delay}} {
    lappend budgets $line
  } elseif {$command in {set_driving_cell set_clock_uncertainty}} {
    continue
  } elseif {$command eq "set_max_delay" && [string match {*get_ports*} $line]} {
    continue
  } elseif {$subject eq "model" && $command eq "set_timing_derate" && [string match {*get_lib_cells*} $line]} {
    continue
  } else {
    lappend kept $line
  }
}
set constraints [file join $::env(CHECK_DIR) constraints_${subject}_$corner.sdc]
set file [open $constraints w]
puts $file [join $kept "\n"]
close $file
read_sdc $constraints
if {![llength $budgets]} {
  error "no port budgets in $view_dir/peacock_func.sdc"
}

# ports of each clock, from the budgets
foreach line $budgets {
  if {![regexp {\-clock \[get_clocks \{?([\w.]+)\}?\]} $line -> clock]
      || ![regexp {\[get_ports (?:\{([^\}]+)\}|(\S+))\]\s*$} $line -> braced plain]} {
    error "unparsed budget: $line"
  }
  set ports [expr {$braced ne "" ? $braced : $plain}]
  set direction [expr {[string match set_input* $line] ? "inputs" : "outputs"}]
  foreach port $ports {
    dict set clocked $clock $direction $port 1
  }
}
# resets carry no budget, and reach the registers of every domain
set resets {rst_core_n rst_eth_n rst_reg_n}

proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open [file join $::env(CHECK_DIR) ${subject}_$corner.tsv] w]
foreach clock [dict keys $clocked] {
  set period [get_property [get_clocks $clock] period]
  set inputs [concat [dict keys [dict get $clocked $clock inputs]] $resets]
  set outputs [dict keys [dict get $clocked $clock outputs]]

  # each pass times one clock's ports against it alone
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $inputs {
    foreach edge {rise fall} {
      set slack [worst -path_delay max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      if {$slack ne ""} {
        puts $out [join [list $port $clock setup $edge [format %.5f [expr {$period - $slack}]]] \t]
      }
      set slack [worst -path_delay min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      if {$slack ne ""} {
        puts $out [join [list $port $clock hold $edge [format %.5f [expr {-$slack}]]] \t]
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set slack [worst -path_delay max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
      if {$slack ne ""} {
        puts $out [join [list $port $clock late $edge [format %.5f [expr {$period - $slack}]]] \t]
      }
      set slack [worst -path_delay min -from [get_clocks $clock] -${edge}_to [get_ports $port]]
      if {$slack ne ""} {
        puts $out [join [list $port $clock early $edge [format %.5f $slack]] \t]
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}
close $out
puts "port timing: $subject at $corner written"
