name,figure,value
fbc,bench_rx_latency_cycles,3
fbc,bench_slot_cycles,64
fbc,cell_area_um2,594535
fbc,core_area_um2,1.55766e+06
fbc,die_area_um2,1.62386e+06
fbc,excepted_endpoints,290
fbc,exceptions,16
fbc,hold_slack_ns,-1.72577
fbc,max_delays_ns,7.2727
fbc,period_ns,7.2727
fbc,power_mw,57.001
fbc,setup_slack_ns,-11.3244
fbc,synth_cells,34653
fbc,timed_endpoints,22748
fbc,wire_length_um,2.76062e+06
