name,figure,value
lacewing,bench_cycles,15712
lacewing,bench_engine_bytes_per_cycle,4.17
lacewing,cell_area_um2,27981.1
lacewing,core_area_um2,61224.3
lacewing,die_area_um2,62327.8
lacewing,excepted_endpoints,2550
lacewing,exceptions,10
lacewing,hold_slack_ns,-0.065545
lacewing,max_delays_ns,1
lacewing,period_ns,1
lacewing,power_mw,177.308
lacewing,setup_slack_ns,-0.25247
lacewing,synth_cells,179065
lacewing,timed_endpoints,132119
lacewing,wire_length_um,1.34079e+06
