source /opt/signoff/sdc.tcl
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay -max 2.0 {*}[at_mean_arrival clk] [get_ports {data[0]}]
