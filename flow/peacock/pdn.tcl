# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
set_voltage_domain -name CORE -power VPWR -ground VGND

# taps
tapcell -distance 14 -tapcell_master $tech(tap_cell) -halo_width_x 4 -halo_width_y 4
global_connect

# core grid
# the met5 straps run the whole width of the die, over the macros, and their ends on the west and east edges are
# the block's supply pins and feed points.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 56.0 -offset 14.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 40.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grid
# the macros' vccd1 and vssd1 pins run upright on met4 and are joined to every met5 strap that crosses them.
define_pdn_grid -name sram -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -voltage_domains CORE -halo {4 4}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply shape joined
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
