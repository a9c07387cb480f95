rtl/peacock_pkg.sv
rtl/cdc_sync.sv
rtl/cdc_handshake.sv
rtl/clock_gate.sv
tb/units/demapper_clock_cell.sv
rtl/demapper_parser.sv
rtl/demapper_link.sv
rtl/demapper.sv
tb/units/demapper_tb.sv
