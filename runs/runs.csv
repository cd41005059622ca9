run,engines,core_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,note
synth_e6,6,,synthesis,,,,,,31783,247382,first full synthesis
synth_e4,4,,synthesis,,,,,,23110,178634,engine count set to 4
place_e4_td,4,320.004 x 199.8,placement,-111.4,-2486,-12.8,,,23063,178634,timing-driven global placement; 58 min
place_e4_wl,4,320.004 x 199.8,placement,-472.6,-332571,-4.2,,,,,wirelength-driven global placement; 5 min
grt_e4_td,4,320.004 x 199.8,global route,-155.5,-24159,-11.7,0,,,,zero overflow after 7 extra iterations; 2 min 21 s
