set step $::env(VIEW_STEP)
if {$step eq "model"} {
  set corners [list $::env(VIEW_CORNER)]
} elseif {$step eq "constraints"} {
  set corners {slow typical fast}
}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)

# parasitics
# the port budgets count from the mean clock arrival, which the constraints take from the parasitics loaded when
# they are read, and their loads hold only once the parasitics are read again.
proc read_view_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::view_dir/${::design}_$corner.spef
  }
}
if {[info exists corners]} {
  read_view_parasitics
  read_sdc $::env(SDC)
  read_view_parasitics
}

if {$step eq "model"} {
  # timing model
  # one corner in each session, so that no model takes another corner's clock to output
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib
} elseif {$step eq "constraints"} {
  # constraints as applied
  # with all three corners loaded, each port budget refers to the register nearest the mean clock arrival at every
  # corner, and the file reads without sign-off's procedures that find it.
  set constraints $view_dir/${design}_$mode.sdc
  write_sdc -digits 4 $constraints

  # with several corners loaded the writer names the slow library in every driving cell, which a session at another
  # corner would then take, so the library is left for that session to find
  set file [open $constraints]
  set text [read $file]
  close $file
  set file [open $constraints w]
  puts -nonewline $file [regsub -all { -library \S+} $text {}]
  close $file
} else {
  # abstract and netlists
  write_abstract_lef $view_dir/$design.lef
  write_verilog -remove_cells $tech(fill_cells) $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $tech(fill_cells) $view_dir/${design}_pg.v
}
