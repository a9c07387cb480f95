rtl/encoder_8b10b.sv
rtl/tx_back.sv
tb/units/line_code_reference.sv
tb/units/tx_back_tb.sv
