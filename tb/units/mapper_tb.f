rtl/peacock_pkg.sv
rtl/cdc_sync.sv
rtl/clock_gate.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/units/mapper_clock_gate_model.sv
rtl/egress_buffer.sv
rtl/egress_stream.sv
rtl/mapper_link.sv
rtl/mapper.sv
tb/units/mapper_tb.sv
