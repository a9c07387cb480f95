set corner $::env(RESET_ORDER_CORNER)
set stage $::env(RESET_ORDER_STAGE)
if {$stage ni {routed placed}} {
  error "reset order: unknown stage $stage"
}
set corners [list $corner]
set ::env(FLOW_MODE) func
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

# parasitics
if {$stage eq "routed"} {
  if {![file exists $::env(SPEF_FILE)]} {
    error "reset order: no parasitics $::env(SPEF_FILE)"
  }
  read_spef -corner $corner $::env(SPEF_FILE)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# timing of the port falls
# the reset ports lose their bound and hold exception, so that each fall is timed as data against the viewing clock,
# and timing passes through the clear arcs of the flops. uncertainty is taken off because both ends are captured by
# the same edges of one clock.
set resets [get_ports $block_resets]
unset_path_exceptions -from $resets
unset_path_exceptions -hold -from $resets
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sta_preset_clear_arcs_enabled 1

set block [ord::get_db_block]

proc sta_pin {inst name} {
  set pin [sta::find_pin [$inst getName]/$name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "reset order: no timing pin [$inst getName]/$name"
  }
  return $pin
}

proc register_name {inst} {
  regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

# buffers and inverters, which a trace passes
set passing {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set passing [get_name $cell] 1
  }
}

# the register or port behind a pin, through buffers and inverters
proc trace_back {iterm} {
  global passing
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [list register $driver]
    }
    if {![dict exists $passing [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# registers and their clocks
set clock_of {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set clocks [lmap clock [get_property [sta_pin $inst CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} continue
  dict set clock_of $inst [lindex $clocks 0]
  lappend registers $inst
}
if {![llength $registers]} {
  error "reset order: no clocked register found"
}

foreach clock $block_clocks port $block_resets {
  dict set domain_of_port $port $clock
}

# peer views
# a view's first flop is cleared straight from another domain's port, and its second flop takes the first one's output
set view_first {}
foreach inst $registers {
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL"} continue
  lassign [trace_back $clear] kind source
  if {$kind ne "port" || ![dict exists $domain_of_port $source]} continue
  set clock [dict get $clock_of $inst]
  if {[dict get $domain_of_port $source] eq $clock} continue
  if {[dict exists $view_first $source,$clock]} {
    error "reset order: two views of $source at $clock, [register_name [dict get $view_first $source,$clock]] and [register_name $inst]"
  }
  dict set view_first $source,$clock $inst
}

# first stages
# a crossing's first stage takes a register of another clock that has an asynchronous clear
set view_second {}
set first_stages {}
foreach port $block_resets {
  foreach clock $block_clocks {
    dict set first_stages $port,$clock {}
  }
}
foreach inst $registers {
  lassign [trace_back [$inst findITerm D]] kind source
  if {$kind ne "register" || ![dict exists $clock_of $source]} continue
  set clock [dict get $clock_of $inst]
  dict for {key first} $view_first {
    if {$first eq $source} {
      dict lappend view_second $key $inst
    }
  }
  set source_clock [dict get $clock_of $source]
  if {$source_clock eq $clock || [$source findITerm RESET_B] eq "NULL"} continue
  set index [lsearch -exact $block_clocks $source_clock]
  if {$index < 0} {
    error "reset order: [register_name $source] runs on $source_clock, which has no reset port"
  }
  set port [lindex $block_resets $index]
  dict lappend first_stages $port,$clock [list $inst $source]
}

# one row for each port, view and first stage
set out [open $::env(RESET_ORDER_FILE) w]
puts $out [join {corner parasitics port clock view first_stage source view_arrival view_clock view_setup
  toggle_arrival first_stage_clock first_stage_hold lead} \t]
set rows 0
foreach port $block_resets {
  foreach clock $block_clocks {
    if {$clock eq [dict get $domain_of_port $port]} continue
    if {![dict exists $view_first $port,$clock]} {
      error "reset order: no view of $port at $clock"
    }
    set first [dict get $view_first $port,$clock]
    set view [regsub {\.[^.]+$} [register_name $first] {}]
    if {![dict exists $view_second $port,$clock] || [llength [dict get $view_second $port,$clock]] != 1} {
      error "reset order: the view $view of $port has no single second flop"
    }
    set second [dict get $view_second $port,$clock]
    set clock_period [get_property [get_clocks $clock] period]

    set_input_delay 0 -clock $clock [get_ports $port]
    set view_path [lindex [find_timing_paths -fall_from [get_ports $port] -to [sta_pin $second D] -path_delay max] 0]
    if {$view_path eq ""} {
      error "reset order: no path from $port to [register_name $second]"
    }
    set view_slack [get_property $view_path slack]
    set view_arrival [sta::time_sta_ui [$view_path data_arrival_time]]
    set view_clock [sta::time_sta_ui [expr {[$view_path target_clk_arrival] - [$view_path target_clk_time]}]]
    set view_setup [sta::time_sta_ui [$view_path margin]]

    foreach pair [dict get $first_stages $port,$clock] {
      lassign $pair inst source
      set row [list $corner $parasitics $port $clock $view [register_name $inst] [register_name $source]]
      set toggle_path [lindex [find_timing_paths -fall_from [get_ports $port] -to [sta_pin $inst D] -path_delay min] 0]
      if {$toggle_path eq ""} {
        puts $out [join [concat $row [list [format %.4f $view_arrival] [format %.4f $view_clock] \
          [format %.4f $view_setup] {no path} {no path} {no path} {no path}]] \t]
        incr rows
        continue
      }
      set toggle_slack [get_property $toggle_path slack]
      set toggle_arrival [sta::time_sta_ui [$toggle_path data_arrival_time]]
      set first_clock [sta::time_sta_ui [expr {[$toggle_path target_clk_arrival] - [$toggle_path target_clk_time]}]]
      set first_hold [sta::time_sta_ui [$toggle_path margin]]
      set lead [expr {($toggle_arrival - $first_clock) - ($view_arrival - $view_clock) - $view_setup - $first_hold}]

      # the slacks give the same lead unless pessimism removal or uncertainty entered a check
      set slack_lead [expr {$view_slack + $toggle_slack - $clock_period}]
      if {abs($lead - $slack_lead) > 0.001} {
        error "reset order: lead of [register_name $inst] is $lead from its arrivals and $slack_lead from its slacks"
      }
      puts $out [join [concat $row [lmap value [list $view_arrival $view_clock $view_setup $toggle_arrival \
        $first_clock $first_hold $lead] {format %.4f $value}]] \t]
      incr rows
    }
    unset_input_delay -clock $clock [get_ports $port]
  }
}
close $out
puts "reset order: $rows first stages at the $corner corner on $parasitics parasitics"
