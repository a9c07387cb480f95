set block [ord::get_db_block]
set db [ord::get_db]
set pairs {}
foreach pair $tech(scan_pairs) {
  dict set pairs {*}$pair
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en drives nothing"
}

# flip-flops to their scan twins
# a twin has the same pins plus SCD and SCE, so each flip-flop is rebuilt under its own name and reconnected pin by
# pin. SCE goes to scan_en now, and SCD waits for the stitch after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $pairs $master_name]} continue
  set twin [$db findMaster [dict get $pairs $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"
