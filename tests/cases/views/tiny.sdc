create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {r/CLK}] [get_ports {data[0]}]
