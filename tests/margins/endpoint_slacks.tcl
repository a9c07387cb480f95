# the clock tree stage times both corners, with propagated clocks from the constraints
set stage $::env(MARGIN_STAGE)
if {$stage ni {synthesis placement clock_tree}} {
  error "endpoint slacks: unknown stage $stage"
}
if {$stage eq "clock_tree"} {
  set corners {slow fast}
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

# parasitics
# synthesis is timed on the netlist alone, with pin loads and no wires, as its own report is
if {$stage ne "synthesis"} {
  estimate_parasitics -placement
}

# endpoint classes, by the rule with which the flow applies the margins
source [file join [file dirname [info script]] .. .. flow lib margins.tcl]
lassign [sram_registers] read_endpoints write_registers macros
set sram_macros {}
foreach macro $macros {
  dict set sram_macros $macro 1
}
set sram_read {}
foreach endpoint $read_endpoints {
  dict set sram_read $endpoint 1
}
set sram_write {}
foreach register $write_registers {
  dict set sram_write $register 1
}
puts "endpoint slacks: [dict size $sram_read] SRAM read endpoints, [dict size $sram_write] registers driving macro inputs, [dict size $sram_macros] macros"

# worst slack of every endpoint, over its path groups
proc write_slacks {channel side corner} {
  set worst [dict create]
  set corner_option {}
  if {[info exists ::corners]} {
    set corner_option [list -corner $corner]
  }
  foreach path [find_timing_paths -path_delay $side {*}$corner_option -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 1]} {
      dict set worst $endpoint [list [endpoint_class $path $endpoint $::sram_read $::sram_write $::sram_macros] $slack]
    }
  }
  dict for {endpoint value} $worst {
    lassign $value class slack
    puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $corner $side $class $endpoint $slack]
  }
  puts "endpoint slacks: $::stage $corner $side, [dict size $worst] endpoints"
  if {[dict size $worst] == 0} {
    error "endpoint slacks: no $side endpoint at $corner"
  }
}

set channel [open $::env(SLACK_FILE).part w]
puts $channel "corner\tside\tclass\tendpoint\tslack_ns"
write_slacks $channel max slow
if {$stage eq "clock_tree"} {
  write_slacks $channel min slow
  write_slacks $channel min fast
}
close $channel
file rename -force $::env(SLACK_FILE).part $::env(SLACK_FILE)
