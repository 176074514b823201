name,figure,value
fbc,bench_rx_latency_cycles,3
fbc,bench_slot_cycles,64
fbc,cell_area_um2,624594
fbc,core_area_um2,1.55473e+06
fbc,die_area_um2,1.6176e+06
fbc,excepted_endpoints,7256
fbc,exceptions,18
fbc,hold_slack_ns,-0.002257
fbc,max_delays_ns,7.2727
fbc,period_ns,7.2727
fbc,power_mw,58.8152
fbc,setup_slack_ns,-0.421667
fbc,synth_cells,34222
fbc,timed_endpoints,22761
fbc,wire_length_um,2.71819e+06
