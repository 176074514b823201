name,figure,value
fbc,bench_rx_latency_cycles,3
fbc,bench_slot_cycles,64
fbc,cell_area_um2,608720
fbc,core_area_um2,1.55473e+06
fbc,die_area_um2,1.6176e+06
fbc,excepted_endpoints,296
fbc,exceptions,17
fbc,hold_slack_ns,0.078948
fbc,max_delays_ns,7.2727
fbc,period_ns,7.2727
fbc,power_mw,50.7874
fbc,setup_slack_ns,0.10989
fbc,synth_cells,34386
fbc,timed_endpoints,20917
fbc,wire_length_um,2.70751e+06
fbc_eco1,bench_rx_latency_cycles,3
fbc_eco1,bench_slot_cycles,64
fbc_eco1,cell_area_um2,627777
fbc_eco1,core_area_um2,1.55473e+06
fbc_eco1,die_area_um2,1.6176e+06
fbc_eco1,excepted_endpoints,306
fbc_eco1,exceptions,17
fbc_eco1,hold_slack_ns,0.049869
fbc_eco1,max_delays_ns,7.2727
fbc_eco1,period_ns,7.2727
fbc_eco1,power_mw,61.1594
fbc_eco1,setup_slack_ns,0.015572
fbc_eco1,synth_cells,34386
fbc_eco1,timed_endpoints,21188
fbc_eco1,wire_length_um,2.80963e+06
fbc_eco2,bench_rx_latency_cycles,3
fbc_eco2,bench_slot_cycles,64
fbc_eco2,cell_area_um2,608720
fbc_eco2,core_area_um2,1.55473e+06
fbc_eco2,die_area_um2,1.6176e+06
fbc_eco2,excepted_endpoints,300
fbc_eco2,exceptions,17
fbc_eco2,hold_slack_ns,0.058954
fbc_eco2,max_delays_ns,7.2727
fbc_eco2,period_ns,7.2727
fbc_eco2,power_mw,50.7925
fbc_eco2,setup_slack_ns,0.10607
fbc_eco2,synth_cells,34467
fbc_eco2,timed_endpoints,20932
fbc_eco2,wire_length_um,2.71229e+06
fbc_eco3,bench_rx_latency_cycles,3
fbc_eco3,bench_slot_cycles,64
fbc_eco3,cell_area_um2,608720
fbc_eco3,core_area_um2,1.55473e+06
fbc_eco3,die_area_um2,1.6176e+06
fbc_eco3,excepted_endpoints,300
fbc_eco3,exceptions,17
fbc_eco3,hold_slack_ns,0.059051
fbc_eco3,max_delays_ns,7.2727
fbc_eco3,period_ns,7.2727
fbc_eco3,power_mw,50.7926
fbc_eco3,setup_slack_ns,0.10607
fbc_eco3,synth_cells,34262
fbc_eco3,timed_endpoints,20932
fbc_eco3,wire_length_um,2.71314e+06
