# cells, area, buffers, inverters and hold delays in one stage's database, appended to OUT_DIR/reports/cell_tally.txt
# under the stage's name; make stage-tally runs it once for each stage in order
source [file dirname [info script]]/cell_tally.tcl
if {![file exists $::env(STAGE_DB)]} {
  puts "stage_tally: no database $::env(STAGE_DB)"
  exit 1
}
read_db $::env(STAGE_DB)
tally_cells [file rootname [file tail $::env(STAGE_DB)]]
