rtl/peacock_pkg.sv
rtl/clock_gate.sv
rtl/decoder_8b10b.sv
rtl/rx_front.sv
tb/units/line_code_reference.sv
tb/units/mapper_clock_gate_model.sv
tb/units/rx_front_tb.sv
