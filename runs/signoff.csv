name,figure,value
peacock,bench_eth_rx_mbps,4423
peacock,bench_eth_tx_mbps,4423
peacock,bench_release_latency_cycles,4
peacock,bench_timestamp_latency_cycles,2
peacock,cell_area_um2,718289
peacock,core_area_um2,5.45081e+06
peacock,die_area_um2,5.55285e+06
peacock,excepted_endpoints,19036
peacock,exceptions,18
peacock,hold_slack_ns,0.012798
peacock,max_delays_ns,65.82
peacock,period_ns,13.02
peacock,power_mw,126.928
peacock,release_latency_spread,0
peacock,setup_slack_ns,1.6468
peacock,synth_cells,43536
peacock,timed_endpoints,72811
peacock,timestamp_latency_spread,0
peacock,wire_length_um,4.59894e+06
peacock_eco,bench_eth_rx_mbps,4423
peacock_eco,bench_eth_tx_mbps,4423
peacock_eco,bench_release_latency_cycles,4
peacock_eco,bench_timestamp_latency_cycles,2
peacock_eco,cell_area_um2,709050
peacock_eco,core_area_um2,5.45081e+06
peacock_eco,die_area_um2,5.55285e+06
peacock_eco,excepted_endpoints,19220
peacock_eco,exceptions,18
peacock_eco,hold_slack_ns,0.019766
peacock_eco,max_delays_ns,65.82
peacock_eco,period_ns,13.02
peacock_eco,power_mw,126.575
peacock_eco,release_latency_spread,0
peacock_eco,setup_slack_ns,1.98906
peacock_eco,synth_cells,43437
peacock_eco,timed_endpoints,73363
peacock_eco,timestamp_latency_spread,0
peacock_eco,wire_length_um,4.27056e+06
