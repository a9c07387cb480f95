source $::env(TECH_DIR)/tech.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# the hand-off netlist at the slow corner, under the mode's written constraints and nothing else
read_liberty $tech(lib_slow)
foreach lib $tech(sram_lib) {
  read_liberty $lib
}
read_verilog $view_dir/peacock.v
link_design peacock
read_spef $view_dir/peacock_slow.spef
read_sdc $view_dir/peacock_$mode.sdc

proc worst {side clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "$::mode: no timed path to $clock"
  }
  return $worst
}

set out [open [file join $::env(CHECK_DIR) constraints_$mode.txt] w]
foreach clock {clk_core clk_eth clk_reg} {
  puts $out [format "%s %s setup %.3f hold %.3f" $mode $clock [worst max $clock] [worst min $clock]]
}
close $out
puts [exec cat [file join $::env(CHECK_DIR) constraints_$mode.txt]]
