source $::env(TECH_DIR)/tech.tcl
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(sram_lef) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, with the grid and rows left out
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/met4 false} -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
  -display_option {Layers/met1 false} \
  $::env(PICTURE)
