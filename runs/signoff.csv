name,figure,value
lacewing,bench_cycles,15712
lacewing,bench_engine_bytes_per_cycle,4.17
lacewing,cell_area_um2,27635.2
lacewing,core_area_um2,61224.3
lacewing,die_area_um2,62327.8
lacewing,excepted_endpoints,2554
lacewing,exceptions,10
lacewing,hold_slack_ns,0.003015
lacewing,max_delays_ns,1
lacewing,period_ns,1
lacewing,power_mw,175.181
lacewing,setup_slack_ns,0.013426
lacewing,synth_cells,180250
lacewing,timed_endpoints,133101
lacewing,wire_length_um,1.36183e+06
