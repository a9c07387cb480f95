rtl/peacock_pkg.sv
rtl/clock_gate.sv
rtl/core_registers.sv
tb/units/mapper_clock_gate_model.sv
tb/units/core_registers_tb.sv
