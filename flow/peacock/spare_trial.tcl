set corners {slow}
source [file join [file dirname [info script]] .. lib setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack on extracted wires at the slow corner
extract_parasitics -ext_model_file $tech(rc_max)

# spare inverters still free
# an inverter counts as free while its input is on its group's tie net and its output is open. the series pair is
# taken from one group, which holds two.
set free_inverters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_inv(_\d+)?$} [$inst getName] -> group]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "spare_${group}_tie_low"} continue
  if {[$output getNet] ne "NULL"} continue
  dict lappend free_inverters $group $inst
}
dict for {group insts} $free_inverters {
  if {[llength $insts] < 2} {
    dict unset free_inverters $group
  }
}
if {[dict size $free_inverters] == 0} {
  error "spare trial: no group with two free spare inverters"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_point {iterm} {
  lrange [$iterm getAvgXY] 1 2
}
proc inverter_point {inst} {
  pin_point [$inst findITerm A]
}

# candidate nets
# a routed signal net with one cell driver and one cell load, no port, neither end a spare or tie cell, both ends
# within the reach of one group's inverters.
set reach [expr {round(40 * $dbu)}]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set driver {}
  set load {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} continue
  if {[regexp {^spare_} [[$driver getInst] getName]] || [regexp {^spare_} [[$load getInst] getName]]} continue
  if {[[$driver getInst] isDoNotTouch] || [[$load getInst] isDoNotTouch]} continue
  set driver_point [pin_point $driver]
  set load_point [pin_point $load]
  dict for {group insts} $free_inverters {
    lassign $insts first second
    set first_point [inverter_point $first]
    set second_point [inverter_point $second]
    if {[distance $driver_point $first_point] > $reach || [distance $load_point $second_point] > $reach} continue
    set detour [expr {[distance $driver_point $first_point] + [distance $first_point $second_point] \
      + [distance $second_point $load_point] - [distance $driver_point $load_point]}]
    lappend candidates [list $net $driver $load $first $second $detour]
  }
}
puts "spare trial: [llength $candidates] candidate nets within [expr {$reach / $dbu}] um of a free inverter"

# timing of the candidates
# the load must lie on a register to register data path whose setup slack at the slow corner keeps the margin. a
# path that ends on a reset, scan or clock gate pin is left out, and so is a load that no path reaches, such as one
# held by case analysis.
set slack_margin 2.0
set register_outputs [dict create]
foreach pin [all_registers -output_pins] {
  dict set register_outputs [get_full_name $pin] 1
}
proc worst_path {pin} {
  set worst {}
  foreach path [find_timing_paths -through $pin -path_delay max] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set chosen {}
foreach candidate [lsort -integer -index 5 $candidates] {
  lassign $candidate net driver load first second detour
  set load_pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
  if {$load_pin eq ""} continue
  set path [worst_path $load_pin]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  if {$slack < $slack_margin} continue
  if {[get_property $endpoint lib_pin_name] ne "D"} continue
  if {![dict exists $register_outputs [get_full_name $startpoint]]} continue
  set chosen [list {*}$candidate $slack [get_full_name $startpoint] [get_full_name $endpoint]]
  break
}
if {$chosen eq ""} {
  error "spare trial: no candidate net meets the rule"
}
lassign $chosen net driver load first_inverter second_inverter detour slack startpoint endpoint
set net_name [$net getName]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
puts [format "spare trial: net %s, driver %s/%s, load %s, slack %.3f ns (%s to %s), inverters %s and %s,\
  detour %.1f um" $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] $load_name $slack $startpoint \
  $endpoint [$first_inverter getName] [$second_inverter getName] [expr {double($detour) / $dbu}]]

proc total_wire {block} {
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}
set wire_before [total_wire $block]

# the change by metal only
# the spares and their tie nets are don't-touch, which also refuses a connection made by hand, so the flag is lifted
# for the change and put back after it.
set inverters [list $first_inverter $second_inverter]
set ties [lmap inst $inverters {[$inst findITerm A] getNet}]
foreach object [concat $inverters $ties] {
  $object setDoNotTouch 0
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

$load disconnect
[$first_inverter findITerm A] disconnect
[$first_inverter findITerm A] connect $net
set middle [odb::dbNet_create $block "[$first_inverter getName]_y"]
[$first_inverter findITerm Y] connect $middle
[$second_inverter findITerm A] disconnect
[$second_inverter findITerm A] connect $middle
set last [odb::dbNet_create $block "[$second_inverter getName]_y"]
[$second_inverter findITerm Y] connect $last
$load connect $last
set touched [list $net {*}$ties $middle $last]

foreach target $touched {
  set wire [$target getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach object [concat $inverters $ties] {
  $object setDoNotTouch 1
}

source [file join [file dirname [info script]] .. lib long_nets.tcl]
global_route -end_incremental

# routes of the touched nets
# no cell is placed or moved here: the change must leave the base layers as they were.
set drc_report $out_dir/spare_trial_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report]} {
  error "spare trial: the router wrote no violation report"
}
set report [open $drc_report]
set text [read $report]
close $report
# an empty report means no violation, so a report with text but no violation read is taken as a failure
set violations [regexp -all -nocase {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "spare trial: no violation read from the text of $drc_report"
}
set wire_after [total_wire $block]
puts [format "spare trial: detailed routing, %d violations, wire %.1f um added" $violations \
  [expr {double($wire_after - $wire_before) / $dbu}]]
if {$violations > 0} {
  error "spare trial: $violations routing violations, see $drc_report"
}

# connection check
foreach target $touched {
  set pins {}
  foreach iterm [$target getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins [expr {[$iterm isOutputSignal] ? "$pin>" : $pin}]
  }
  set wire [$target getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "spare trial: net %s, %.1f um, %s" [$target getName] [expr {double($length) / $dbu}] [join $pins " "]]
}
if {[[$load getNet] getName] ne [$last getName] || [[[$first_inverter findITerm A] getNet] getName] ne $net_name} {
  error "spare trial: the load is not behind the two inverters"
}

write_db $out_dir/spare_trial.odb
write_def $out_dir/spare_trial.def
write_verilog -remove_cells $tech(fill_cells) $out_dir/spare_trial.v

# slack through the load on the new wires
extract_parasitics -ext_model_file $tech(rc_max)
set path [worst_path [get_pins $load_name]]
puts [format "spare trial: slack at the slow corner through %s, %.3f ns before, %.3f ns after" $load_name $slack \
  [get_property $path slack]]
