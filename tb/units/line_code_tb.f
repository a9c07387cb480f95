rtl/encoder_8b10b.sv
rtl/decoder_8b10b.sv
tb/units/line_code_reference.sv
tb/units/line_code_tb.sv
