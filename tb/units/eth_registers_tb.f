rtl/peacock_pkg.sv
rtl/clock_gate.sv
rtl/eth_registers.sv
tb/units/mapper_clock_gate_model.sv
tb/units/eth_registers_tb.sv
