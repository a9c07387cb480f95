name,figure,value
peacock,cell_area_um2,758320
peacock,core_area_um2,5.44193e+06
peacock,die_area_um2,5.54391e+06
peacock,excepted_endpoints,32636
peacock,exceptions,18
peacock,hold_slack_ns,-0.066346
peacock,max_delays_ns,65.82
peacock,period_ns,13.02
peacock,setup_slack_ns,1.85385
peacock,synth_cells,44549
peacock,timed_endpoints,79458
peacock,wire_length_um,4.82715e+06
