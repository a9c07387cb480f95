rtl/peacock_pkg.sv
rtl/cdc_sync.sv
rtl/clock_gate.sv
rtl/release_dpll.sv
rtl/release_link.sv
rtl/jitter_reader.sv
rtl/jitter_buffer.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/units/mapper_clock_gate_model.sv
tb/units/release_link_tb.sv
