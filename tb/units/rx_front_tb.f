rtl/peacock_pkg.sv
rtl/decoder_8b10b.sv
rtl/rx_front.sv
tb/units/line_code_reference.sv
tb/units/rx_front_tb.sv
