name,figure,value
lacewing,bench_cycles,15712
lacewing,bench_engine_bytes_per_cycle,4.17
lacewing,cell_area_um2,27606.6
lacewing,core_area_um2,61224.3
lacewing,die_area_um2,62327.8
lacewing,excepted_endpoints,2554
lacewing,exceptions,10
lacewing,hold_slack_ns,0.003911
lacewing,max_delays_ns,1
lacewing,period_ns,1
lacewing,power_mw,175.576
lacewing,setup_slack_ns,0.015547
lacewing,synth_cells,179839
lacewing,timed_endpoints,133105
lacewing,wire_length_um,1.35448e+06
lacewing_delta,bench_cycles,26521
lacewing_delta,bench_engine_bytes_per_cycle,2.47
lacewing_delta,cell_area_um2,29027.9
lacewing_delta,core_area_um2,61224.3
lacewing_delta,die_area_um2,62327.8
lacewing_delta,excepted_endpoints,2554
lacewing_delta,exceptions,10
lacewing_delta,hold_slack_ns,-0.005333
lacewing_delta,max_delays_ns,1
lacewing_delta,period_ns,1
lacewing_delta,power_mw,173.93
lacewing_delta,setup_slack_ns,0.011879
lacewing_delta,synth_cells,190181
lacewing_delta,timed_endpoints,134937
lacewing_delta,wire_length_um,1.43454e+06
