name,figure,value
fbc,bench_rx_latency_cycles,3
fbc,bench_slot_cycles,64
fbc,cell_area_um2,625910
fbc,core_area_um2,1.55473e+06
fbc,die_area_um2,1.6176e+06
fbc,excepted_endpoints,302
fbc,exceptions,17
fbc,hold_slack_ns,0.078474
fbc,max_delays_ns,7.2727
fbc,period_ns,7.2727
fbc,power_mw,63.4371
fbc,setup_slack_ns,-0.190699
fbc,synth_cells,34222
fbc,timed_endpoints,21000
fbc,wire_length_um,2.76326e+06
