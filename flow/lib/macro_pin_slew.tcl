set corner $::env(SLEW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

# extracted parasitics and propagated clocks
set ::clock_tree_built 1
read_spef -corner $corner $::env(SPEF_FILE)
read_sdc $::env(SDC)

set block [ord::get_db_block]

# each bus's transition limit as the macro's own view states it
set limits [dict create]
foreach lib $tech(sram_lib) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {cell\s*\(\s*\"?(\w+)} $text -> cell]} {
    error "macro pin slew: no cell in $lib"
  }
  foreach bus {addr0 addr1 wmask0} {
    set pattern [string map [list BUS $bus] {bus\s*\(\s*BUS\s*\)\s*\{[^{}]*?max_transition\s*:\s*([0-9.]+)}]
    if {[regexp $pattern $text -> value]} {
      dict set limits $cell,$bus $value
    } else {
      dict set limits $cell,$bus none
    }
  }
}

# worst slew and its limit on each macro's address and mask buses, from the macro's own view
set out [open $::env(SLEW_FILE) w]
puts $out "corner\tmacro\tbus\tpins\tworst_pin\tslew_ns\tlimit_ns"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach bus {addr0 addr1 wmask0} {
    set worst -1.0
    set worst_pin ""
    set limit [dict get $limits [[$inst getMaster] getName],$bus]
    set count 0
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match "${bus}\\\[*" $name]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [$inst getName]/$name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "macro pin slew: no timing pin for [$inst getName]/$name"
      }
      incr count
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
          error "macro pin slew: no $property at [$inst getName]/$name"
        }
        if {$value > $worst} {
          set worst $value
          set worst_pin $name
        }
      }
    }
    if {$count == 0} {
      error "macro pin slew: [$inst getName] has no connected $bus pins"
    }
    puts $out [format "%s\t%s\t%s\t%d\t%s\t%.3f\t%s" $corner [string map {\\ ""} [$inst getName]] $bus $count $worst_pin $worst $limit]
  }
}
close $out
if {$macros == 0} {
  error "macro pin slew: no macro in the design"
}
puts "macro pin slew: $macros macros at the $corner corner"
