run,engines,core_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,note
synth_e6,6,,synthesis,,,,,,31783,247382,first full synthesis
synth_e4,4,,synthesis,,,,,,23110,178634,engine count set to 4
place_e4_td,4,320.004 x 199.8,placement,-111.4,-2486,-12.8,,,23063,178634,timing-driven global placement; 58 min
place_e4_wl,4,320.004 x 199.8,placement,-472.6,-332571,-4.2,,,,,wirelength-driven global placement; 5 min
grt_e4_td,4,320.004 x 199.8,global route,-155.5,-24159,-11.7,0,,,,zero overflow after 7 extra iterations; 2 min 21 s
synth_e6_recount,6,,synthesis,,,,,,32188,248304,same RTL as synth_e5 and synth_e4_recount
synth_e5,5,,synthesis,,,,,,27828,213904,same RTL as synth_e6_recount
synth_e4_recount,4,,synthesis,,,,,,23333,178613,netlist of place_e4_058
fp_e6,6,362.88 x 226.8,power grid,,,,,,,,placement stopped when the count went to 4; rows of 13.93 um beside the FIFOs
place_e4_058,4,319.68 x 199.8,placement,-136.8,-3215,-10.2,,,23073,169845,density 0.58 and 18.5 um FIFO channels; cells as placed with taps
grt_e4_058,4,319.68 x 199.8,global route,-166.8,-8331,-10.3,0,,23073,169845,zero overflow
place_e4_core313,4,313.2 x 195.48,placement,-174.9,-3554,-13.0,,,23060,,timing-driven; the committed flow as CI runs it; 45.5% utilization without scan
place_e4_scan,4,313.2 x 195.48,placement,-189.4,-3303,,,,25522,,scan flip-flops and local resets; stopped on 32 unconstrained scan endpoints
place_wl_scan,4,313.2 x 195.48,placement,-591.2,-345831,-2.7,,,26471,180467,wirelength-driven with scan; no timing repair; as CI runs it
cts_wl_scan,4,313.2 x 195.48,clock tree,-132.5,-25315,-120.2,,,29598,,on place_wl_scan; no level balancing; 12532 hold buffers
delta_wl,4,313.2 x 195.48,placement,-492.6,,,,,26830,183431,delta revision by wirelength in the base floorplan; 52.9% utilization
place_td_scan,4,313.2 x 195.48,placement,-30.8,-41,-8.0,,,25532,,timing-driven with scan; 60 min
grt_td_scan,4,313.2 x 195.48,global route,-165.7,-8949,-7.5,0,,26134,,on place_td_scan; 13 min
cts_td_scan,4,313.2 x 195.48,clock tree,-21.7,-182,-65.8,,,28689,,on place_td_scan; levels balanced; 15374 hold buffers
route_base_first,4,313.2 x 195.48,global route,-135.3,-16602,-101.3,0,,,,after the clock tree; detailed route stopped by memory at 30% of its first pass on 13 threads
cts_wl_branch,4,313.2 x 195.48,clock tree,-134.3,-23455,-57.3,,,29103,,wirelength placement with chains by clock branch; levels balanced; 10068 hold buffers; hold TNS -513 ps
place_td_branch,4,313.2 x 195.48,placement,-30.5,-40,-8.0,,,25534,169914,timing-driven with chains by clock branch; 48 min on 8 threads
cts_td_branch,4,313.2 x 195.48,clock tree,-16.6,-187,-42.5,,,28220,,on place_td_branch; 10755 hold buffers; hold TNS -236 ps at FF; 55.6% utilization
groute_td_branch,4,313.2 x 195.48,global route,-186.8,-42237,-76.4,0,,,,on cts_td_branch; 1.73 m; 813 slew misses
rtl_names,4,,synthesis,,,,,,,178936,register names kept to the flip-flop mapping; rtl check still fails (runs/rtl_check.rst)
route_td_branch,4,313.2 x 195.48,detailed route,-252.5,-24191,-65.5,,8,27981,187842,on groute_td_branch; 3 h on 12 threads; 8 M4 markers at bank abutments; timing on the flow's extraction after fill
signoff_base_first,4,313.2 x 195.48,sign-off,-252.5,-24350,-65.5,,8,27981,187842,whole run on route_td_branch: SIGNOFF FAIL; rtl routing ir slack clocks electrical failed; IR 3.73% VDD
place_gap,4,313.2 x 195.48,placement,-15.6,-38,-7.5,,,,,bank rows 0.48 um apart; timing-driven; 21.6 um mesh; no port buffers
cts_gap,4,313.2 x 195.48,clock tree,-21.8,-118,-54.8,,,,,on place_gap; 10282 hold buffers; 196016 instances
groute_gap,4,313.2 x 195.48,global route,-116.7,-24465,-47.3,0,,,,on cts_gap; no repair on global routes
place_ports,4,313.2 x 195.48,placement,-15.6,-38,10.9,,,,,as place_gap with every data port buffered and the 10.8 um mesh; 36063 um2 with macros in OpenROAD's count
cts_tree,4,313.2 x 195.48,clock tree,-20.2,-21,12.6,,,27847,193615,on place_ports; buffer per macro clock pin; gate clusters 4 within 20 um; register clusters 20 within 30 um; 8474 hold buffers; chains by place
cts_leaf,4,313.2 x 195.48,clock tree,-20.2,-22,8.2,,,27552,190731,as cts_tree with chains walked by clock leaf south to north; 5586 hold buffers
cts_leaf_dfs,4,313.2 x 195.48,clock tree,-20.2,-33,11.6,,,27426,189487,as cts_tree with chains walked by clock leaf in depth-first order of the tree; 4325 hold buffers
synth_keepdc,4,,synthesis,,,,,,23530,180270,-keepdc and memory -nordff with output-port nets named by their ports; rtl check on the netlist linked without layout proves 32225 of 32225 registers; gatesim 24 of 24; insbuf 0 buffers (was 450)
groute_repair,4,313.2 x 195.48,global route,-53.1,-649,-51.0,0,,,,on cts_leaf; repair on global routes (slew 87 buffers; setup 194 buffers and 11 clones; 1385 hold buffers); -187.0 ps before repair
place_keepdc,4,313.2 x 195.48,placement,-31.1,-122,10.6,,,,,netlist with don't-cares kept (synth_keepdc); as place_ports otherwise
cts_keepdc,4,313.2 x 195.48,clock tree,-24.4,-72,13.5,,,27656,191791,on place_keepdc; tree of cts_tree; chains by clock leaf in depth-first order; 5317 hold buffers
groute_keepdc,4,313.2 x 195.48,global route,-48.7,-246,3.5,0,,,,on cts_keepdc; repair on global routes with slew repair after hold repair; 4 slew misses up to 329 ps; -173.5 ps before repair
cts_balanced,4,313.2 x 195.48,clock tree,-24.4,-79,11.7,,,27723,192354,on place_keepdc; branches balanced by delay (flow/cts_balance.tcl); aclk spread 93.9 ps at SS; 26 clock pins over 60 ps at TT; 5819 hold buffers
route_bare,4,313.2 x 195.48,detailed route (stopped),,,,,,,,global-route database of route_base_first routed in a session without timing on 6 threads; 18.3 GB at 10% and 32.2 GB at 20% of pass 0; stopped by hand
route_heaps,4,313.2 x 195.48,detailed route (stopped),,,,,,,,as route_bare with MALLOC_ARENA_MAX=2; 18.3 GB at 10% of pass 0; pin access 51 min against 11 min 40 s; stopped by hand
eco_rerun,4,313.2 x 195.48,eco (stopped),-30.0,-270,8.1,,,,,ECO on the routed base with stale-wire reroute and pin-access check; repair figures on incremental global routes; router stopped at 17.2 GB in pass 0 by the memory watch; no eco.odb
cts_trial_clone,4,313.2 x 195.48,clock tree (tree only),,,,,,,,trial e5: engine data gates cloned into six clusters; aclk spread 323.3 ps at SS against 196.8 ps; not taken
cts_trial_balance,4,313.2 x 195.48,clock tree (tree only),,,,,,,,trial e7: branches and macro clock buffers balanced by delay; aclk spread 98.0 ps at SS; 42 clock pins over 60 ps at TT; taken
groute_balanced,4,313.2 x 195.48,global route,-50.7,-445,-1.3,0,,,,on cts_balanced (flow at a16df11); -155.6 ps before repair; 211 slew and 219 setup buffers; 2201 hold buffers; 71 slew misses up to 412 ps after the legalization that follows the second slew repair
delta_execute,4,,synthesis,,,,,,35007,190005,delta literal operand in its own register (delta_source) so no adder sits in the bypass loop; OpenSTA at SS without wires: worst path into the bypass +278.3 ps (before +67.8 and base +362.8) and bypass loop +431.1 ps (base +459.0); 7600 cells and 855 um2 more than before; delta workload 2.47 B/cycle unchanged; not placed
route_balanced,4,313.2 x 195.48,routed (flow extraction),-65.1,-2094,-7.8,0,0,28016,186175,on groute_balanced; detailed route 2 h 10 min on 12 threads and 47.3 GB at the peak; aclk spread 169.5 ps at SS and 430 clock pins over 60 ps at TT on extracted wires; utilization 55.2%
eco_split,4,313.2 x 195.48,eco (stopped),-42.3,-607,15.0,,,,,ECO on route_balanced: repair then 63 clock nets split with 67 buffers; 2202 nets rerouted; router pass 0 10003 markers in 1 h at 45.4 GB; stopped in pass 1; no eco.odb
delta_place_fix,4,313.2 x 195.48,placement,-18.9,-52,11.5,,,,,delta netlist with the delta operand register in the base floorplan; was -167.0 ps before the fix; not carried past placement
eco_split_first,4,313.2 x 195.48,eco (flow extraction),-140.2,-5115,-110.0,,0,,,ECO on route_balanced with the clock split before repair: estimates after repair -19.3 ps setup and +15.0 ps hold; 850 cells added; 1911 nets rerouted; router 2 h 35 min to 0 markers at 41.9 GB; on extraction the split bank-port branches clock at up to 663 ps; not used
vtswap_base,4,313.2 x 195.48,vt swap (flow extraction),11.7,0,-7.8,,,,186749,536 cells (0.3%) to SLVT on setup paths of route_balanced; no new wire; hold unchanged
delta_cts,4,313.2 x 195.48,clock tree,-10.1,-24,13.6,,,39376,201072,delta with the execute fix; 2636 clock buffers and 5267 hold buffers
delta_groute,4,313.2 x 195.48,global route,-185.0,-2998,-7.4,0,,,,delta after repair on global routes; 27 data pins over the slew limit after the second slew round
signoff_vtswap,4,313.2 x 195.48,sign-off (hand-off layout),-9.7,-19,-7.8,,0,27777,,signoff 1.6d on the routed base with 536 SLVT cells: SIGNOFF OPEN with 25 groups passed; slack (3 input-port endpoints from wr_axi_awready; hold 45 endpoints at FF) clocks (405 pins over 60 ps at TT) and electrical (285 slew pins at SS) open; 1 h 56 min at 12 threads
vtclose_base,4,313.2 x 195.48,vt rounds (flow extraction; one corner a session),11.7,0,3.0,,,,186749,3 rounds on vtswap_base: 36 more cells to SLVT on setup paths and 266 to RVT on hold paths (572 SLVT and 266 RVT in all); no new wire; the figures reproduce sign-off's
signoff_vtclose,4,313.2 x 195.48,sign-off (hand-off layout),11.7,0,3.0,,0,27777,,signoff 1.6d on vtclose_base by make signoff (12 threads; 1 h 41 min for the command): SIGNOFF FAIL with 25 groups passed; slack failed only on its pending row (nothing under it failed any more); clocks (405 pins over 60 ps at TT; port skew 57.6 ps) and electrical (283 slew pins at SS) open
signoff_slack_vtclose,4,313.2 x 195.48,sign-off slack group alone (hand-off layout),11.7,0,3.0,,,,,signoff 1.6d --only slack -j 8 on vtclose_base with the slack pending row removed: slack 42 of 42 items passed in 30 min (SIGNOFF PARTIAL)
cts_leaf,4,313.2 x 195.48,clock tree,-24.4,-79,13.8,,,,191686,on place_keepdc (rebuilt; same placement figures); 520 leaf buffers moved to their sinks' centre; gates taken up only to nets under 8 loads; aclk spread 107.2 ps at SS and 1 clock pin over 60 ps at TT on estimated wires; 5157 hold buffers
groute_leaf,4,313.2 x 195.48,global route,-91.0,-322,3.0,0,,,,on cts_leaf; -221.8 ps before repair; 314 slew buffers (15% margin) and 1681 hold buffers; no slew miss after repair; -21.0 ps on placement estimates of the same database
route_leaf,4,313.2 x 195.48,detailed route (stopped),,,,0,60801,,,on groute_leaf (12 threads): pass 0 left 60801 markers in 1 h 9 min at 47.7 GB; stopped early in pass 1 for lack of time; no result; the same global routes redone alone gave -50.8 ps at SS and -27.6 ps hold at FF (a CKINVDC dummy load left 25 um from its moved leaf buffer)
cts_leaf_loads,4,313.2 x 195.48,clock tree,-24.4,-79,13.8,,,,191611,as cts_leaf with the CKINVDC dummy loads moved with their leaf buffers (525 moved); aclk spread 96.0 ps at SS and 1 clock pin over 60 ps at TT on estimated wires; 5082 hold buffers; not routed
groute_leaf_loads,4,313.2 x 195.48,global route,-50.6,-279,2.6,0,,,,on cts_leaf_loads; -209.4 ps and -64.1 ps hold at FF before repair; 456 slew buffers (15% margin) and 1129 hold buffers; no slew miss after repair; worst paths 25 to 27 levels inside input_unit and placement (header stage -50.6 ps)
route_leaf_loads,4,313.2 x 195.48,detailed route,,,,,0,,,on groute_leaf_loads (12 threads): 0 markers and 0 antenna violations after 6 passes; 61228 markers after pass 0; 4 h 44 min with pin access (about twice the earlier machine's times); 47.8 GB at the peak by the router's count with 31 to 34 GB in swap
final_leaf_loads,4,313.2 x 195.48,final (flow extraction),-21.3,-151,-2.1,,0,,,on route_leaf_loads: 24 data pins over 320 ps at SS (up to 369.5 ps); make clock-report on extracted wires: 17 clock pins over 60 ps at TT (up to 121.5 ps) and aclk spread 153.4 ps at SS (135.5 ps at TT) from bank 8's read slot gates clocked late (up to 585.6 ps)
delta_groute_leaf_loads,4,313.2 x 195.48,global route (stopped),-221.4,-25737,-113.5,,,,,delta on its clock tree redone with the dummy-load mend (468 leaf buffers moved; -10.1 ps at SS; 5024 hold buffers); figures before repair; stopped in setup repair to free memory for the base's detailed route; no database
vtrounds_leaf_loads,4,313.2 x 195.48,vt rounds (flow extraction; one corner a session),,,,,,,,on final_leaf_loads: 3 rounds; 316 cells to SLVT on setup paths and 85 to RVT on hold paths; round 2 found no path under the 10 ps setup margin at SS or the 3 ps hold target at FF and chose no move
vtclose_leaf_loads,4,313.2 x 195.48,vt close (flow extraction),13.4,0,3.0,,,,185169,on vtrounds_leaf_loads: 316 SLVT and 85 RVT of 185169 logic cells; setup and hold met at every scene; 22 data pins over 320 ps at SS (up to 369.5 ps); not judged by the sign-off command
signoff_leaf_loads,4,313.2 x 195.48,sign-off (signoff 1.6d),,,,,,,,on vtclose_leaf_loads: make signoff THREADS=8 at 55950cd; slack passes (no endpoint fails at any corner); clocks open: 13 clock pins over 60 ps at TT (up to 108.7 ps) and port skew 72.0 ps at SS; electrical open: 10 data pins over 320 ps at SS (369.5 ps); 7 at TT; 19 at FF; beside the far-group ECO with up to 52 GB of swap in use
eco_far_groups,4,313.2 x 195.48,"ECO (stopped, DRT-1231)",,,,,,,,on final_leaf_loads at 764574f: 8 clock nets over 60 ps at SS; 8 buffer copies for far groups and 1 leaf buffer moved; repair inserted 41 buffers on 43 nets; mixed estimate after the clock edits -64.7 ps at SS and -34.3 ps hold at FF (from -21.3 and -2.1); 190 nets routed again; router pass 0 2318 markers in 1 h 57 min (39.9 GB peak by its count); pass 1 611 markers in 1 h 36 min; pass 2 stopped at 90% with 564 markers on DRT-1231 (an untouched flip-flop's SE pin) after 4 h 43 min; no database
eco_reach_probe,4,313.2 x 195.48,ECO to global route (probe),-30.9,-261.1,-40.6,,,,,"on final_leaf_loads at 91521c2, stopped before pin access: 5 copies (3 groups over 40 um left); like-for-like placement estimates at one corner against final.odb: SS setup -30.9 / -261.1 TNS both, FF hold -40.6 both (TNS -6912 against -6971); the 764574f copies gave -49.4 and -30427"
delta_groute_third,4,313.2 x 195.48,global route (stopped),-35.5,-18981,-49.5,,,,,delta on cts_leaf_loads (a1660db scripts): repair estimates; setup repair ended at -35.5 ps (21 endpoints; engine[2] command.index[12]); hold repair stuck at -49.5 ps on bank 11 write_entry[0].data[36] SI for 1200 iterations; stopped after 2 h 2 min for memory; no database
eco_reach,4,313.2 x 195.48,"ECO (stopped, DRT-1231)",,,,,,,,on final_leaf_loads at 91521c2: 5 buffer copies and 1 leaf move; 41 repair buffers on 43 nets; 182 nets routed again; router pass 0 2090 markers in 1 h 31 min; pass 1 606 in 1 h 17 min; pass 2 stopped at 90% with 558 markers on DRT-1231 on the same untouched flip-flop SE pin as the first run; 3 h 54 min; 46.9 GB peak; no database
delta_cts_chain_ends,4,313.2 x 195.48,clock tree,-10.1,-22.5,14.0,,,39353,200831,delta at 89329e2 (tree scripts 6fa0f97 and 1a7fee1): 16 scan chains end below no clock gate; 468 leaf buffers moved; 2641 clock buffers and 5031 hold buffers; 31 min
base_cts_chain_ends,4,313.2 x 195.48,clock tree,-24.4,-79.2,13.8,,,38132,191601,base at 8224eed (tree scripts as 6fa0f97 and 1a7fee1; balance procedures shared with the global route): 16 scan chains end below no clock gate; 525 leaf buffers moved; 2563 clock buffers and 5088 hold buffers; 32 min
route_clock_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"scratch session on groute.odb of route_leaf_loads with flow/route_clock.tcl of 8224eed: gate and macro branches from -12.6..+112.9 ps of the free-running mean (506.4 ps) to -34.0..+34.6 ps after 2 rounds and -11.0..+34.6 ps after 4; round 1 36 moved up, 5 delayed, 14 idle buffers removed; round 2 8 and 8; round 3 0 and 2; round 4 none"
route_clock_leaves_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"as route_clock_trial with ROUTE_CLOCK_LEAVES=1, 4 rounds: target rose 506.4 to 550.0 ps; 1628 leaf or branch delays; free-running registers 478.5..580.6 ps (1%..99%) became 537.5..655.9 ps; branches -29.7..+71.7 ps; worse, option left off"
base_groute_clock_balance,4,313.2 x 195.48,global route,-50.5,-238.3,-21.3,0,,38340,,"base at 2f4c10b on the tree of 8224eed: branch balance on global routes (4 rounds) from -18.4..+119.9 to -10.2..+32.0 ps of the free-running mean; before repair -255.8 ps setup SS and -20.2 ps hold FF (TNS -837); 889 hold buffers; after repair hold FF -21.3 ps at bank 8 and 4 read slots; clock report on global routes: aclk spread 128.6 ps (150.2 on the earlier base), 15 clock pins over 60 ps at TT; 1 h 48 min"
exp_groute_split,4,313.2 x 195.48,global route,-52.0,-260.9,6.4,0,,38418,,"base in a build of its own with the wide tree nets cut (tree stage as ad0f4d4, global route as 2f4c10b): 18 nets cut; 1343 hold buffers on global routes; clock report on global routes at the end: aclk spread 106.0 ps SS (128.6 without the cut), 97.9 ps TT, 12 clock pins over 60 ps at TT; registers at ports (probe) none over 50 ps from the mean, worst 27.8; tree 33 min, global route 2 h 15 min"
delta_cts_split,4,313.2 x 195.48,clock tree,-10.1,-22.5,14.6,,,39371,200999,delta at ad0f4d4: 16 scan chains end below no gate; 468 leaf buffers moved; 18 wide tree nets cut; 2639 clock buffers and 5167 hold buffers; 36 min
base_groute_split,4,313.2 x 195.48,global route,-52.0,-294.1,15.0,0,,38423,,"base at ad0f4d4 (cut tree of the exp_groute_split trial): balance before repair as in the trial; after the repairs branches -10.4..+28.2 ps of the 537.2 ps mean; second balance moved 1 branch; 1343 + 53 hold buffers; hold +15.0 ps at FF in both modes; 2 h 20 min beside the delta's tree and global route"
relayout_base_cts,4,313.2 x 195.48,clock tree,6.2,0.0,12.8,,,38057,190533,"base on the RTL of ee3b5b4 (job completion waits for owed R beats), stage scripts of ee3b5b4: synthesis 179,859 cells; placement -21.0 ps; 18 wide tree nets cut; 510 leaf buffers moved; 2560 clock buffers and 4668 hold buffers; chains end below no gate; 31 min"
relayout_delta_cts,4,313.2 x 195.48,clock tree,-11.0,-16.7,9.2,,,39382,201185,"delta on the RTL of ee3b5b4: synthesis 190,201 cells; placement -59.1 ps; 19 wide tree nets cut; 465 leaf buffers moved; 2602 clock buffers and 5122 hold buffers; 33 min"
relayout_base_groute,4,313.2 x 195.48,global route,-36.4,-340.7,3.4,0,,38430,,"base on the RTL of ee3b5b4: branch balance on global routes did not converge (-20.8..+106.2 ps before, -24.5..+130.3 after 4 rounds; reorder lanes 2 and 3 about 125 ps late); before repair -155.8 ps setup SS and -65.9 ps hold FF; 1066 hold buffers; clock report on global routes: aclk spread 172.7 ps SS; 1 h 51 min"
relayout_delta_groute,4,313.2 x 195.48,global route,-34.0,-365.3,15.0,0,,,,"delta on the RTL of ee3b5b4: branch balance converged (-27.0..+115.0 ps before, -11.1..+70.7 at the end); before repair -127.0 ps setup SS and -22.1 ps hold FF; 825 hold buffers; 3 h 3 min beside the base's global route"
balance_rounds_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"scratch session on the base's cts.odb of ee3b5b4, global route and the 4 balance rounds of flow/route_clock.tcl with a log line a move: -20.8..+106.2 ps before; -69.3..+89.1, -63.2..+117.0, -97.6..+143.9 and -24.5..+130.3 ps after rounds 1 to 4 (same end as the stage); round 1: 54 moves, 29 estimated to overshoot, 5 gates onto delaynet_10_aclk and 7 onto delaynet_20_aclk"
balance_fix_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"as balance_rounds_trial without pin access, with at most one gate onto a net a round and a move only when it halves the offset: -16.7..+117.8 ps before, -111.9..+99.0 ps after round 1 (15 moves, 1 delay); stopped; not a fix"
throughput_draws,4,,bench workload over 16 draws,,,,,,,,"make throughput at 3822fb0 on the RTL of ee3b5b4: base worst 3.75 bytes a cycle per engine (seed 10), median 4.16; 128-cycle latency worst 3.80; six engines 2.96; delta 2.42; only a fixed latency of 64 meets 4 on every draw (runs/throughput_draws.rst)"
route_jemalloc_probe,4,313.2 x 195.48,"detailed route (probe, stopped)",,,,,,,,"router alone on the base's global route of ee3b5b4 with jemalloc preloaded, 4 threads: 16.7 GB at 10% of pass 0 by its own count (18.3 GB with the C library's allocator on the earlier base); stopped; allocator not the cause (runs/route_memory.rst)"
balance_reach_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"scratch session on the base's cts.odb of ee3b5b4 without pin access: a late branch moves to the higher net within 60 um that leaves the smallest lead after 18 ps delay buffers added in the same round, one gate a net a round; -16.7..+117.8 ps before, -81.0..+130.3, -11.8..+163.3, -36.2..+151.8 and -31.3..+154.7 after rounds 1 to 4; the 74 branches never touched drifted later by a median 36.8 ps (up to 61.2); not a fix (runs/relayout.rst)"
balance_farpin_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"as balance_reach_trial with the first delay buffer of a move at the higher net's nearest pin when the gate is over 10 um away (reach 80 um): -16.7..+117.8 before, -23.7..+88.4, -28.6..+72.3 (12 branches over +50 ps), -35.2..+102.7 and -10.5..+119.4 after rounds 1 to 4; untouched branches drifted a median 23.6 ps; not a fix (runs/relayout.rst)"
balance_damped_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"as balance_farpin_trial, moving only branches over 25 ps late and to nets needing at most about four delay buffers: -18.4..+89.6, -38.2..+86.6, -9.5..+89.9 and -10.2..+97.0 after rounds 1 to 4 (52 to 53 branches over +50 ps each round); untouched branches drifted a median 0.1 ps; free-running registers span 400.0 to 497.2 ps (runs/relayout.rst)"
balance_midtarget_trial,4,313.2 x 195.48,clock balance on global routes (trial),,,,,,,,"as balance_damped_trial with the target at the middle of the free-running registers' 1% to 99% arrivals (439 to 440 ps): -26.8..+107.7 ps before, -67.3..+70.1, -13.0..+72.3, -9.7..+70.3 and -13.7..+68.7 after rounds 1 to 4 (settled from round 2); latest clock pin 544.0 ps against the earliest free-running register at 402.9 ps (the stage: 573.2 against 400.5); scratch, not in the flow (runs/relayout.rst)"
relayout_base_route,4,313.2 x 195.48,detailed route,,,,,0,,,"base on the RTL of ee3b5b4, on relayout_base_groute (12 threads): 0 markers and 0 antenna violations after 9 passes; 61070 markers after pass 0; flow extraction after finish -46.2 ps setup SS (TNS -442.3), hold -0.5 ps FF; 5 h 19 min by the router's count with pin access, beside scratch sessions; 47.2 GB peak by its own count (runs/relayout.rst)"
relayout_base_vtclose,4,313.2 x 195.48,vt rounds (flow extraction),4.2,0,3.6,,0,,185497,"base on the RTL of ee3b5b4 after relayout_base_route: 2 rounds, 369 cells to SLVT and 2 to RVT; stage report +4.2 ps setup SS and +3.6 ps hold FF; the rounds' one-corner SS session found no path under the 10 ps margin; not signed off (runs/relayout.rst)"
relayout2_place,4,313.2 x 195.48,placement,-21.0,-49.7,10.7,,,,,base on the RTL of ee3b5b4 built again from synthesis on a new machine (make place THREADS=8): same figures as the first build to the digit (179859 cells at synthesis); 52 min (runs/relayout.rst)
relayout2_balance,4,313.2 x 195.48,clock balance on global routes,,,,0,,,,"base, make groute THREADS=11 with the balance rules of cdb5ac2: branches -32.6..+94.4 ps before, -80.0..+80.9, -8.1..+71.5, -8.1..+73.1 and -8.1..+72.2 after rounds 1 to 4 (settled from round 2); free-running aclk registers 400.3..506.3 ps before and 403.0..475.9 after; rounds 3 and 4 still move 8 branches each (runs/relayout.rst)"
relayout2_delta_balance,4,313.2 x 195.48,clock balance on global routes,,,,,,,,"delta, make delta-groute THREADS=4 with the balance rules of cdb5ac2: branches -36.8..+105.1 ps before, -44.8..+140.0, -30.0..+129.4, -83.0..+66.7 and -11.3..+92.4 after rounds 1 to 4 (not settled); free-running aclk registers 440.6..560.1 ps (119.5 ps alone); global route not ended (runs/relayout.rst)"
throughput_draws_1000,4,,bench workload over 1000 draws,,,,,,,,"tests/throughput/run.sh DRAWS=1000 on the RTL of ee3b5b4: base worst 3.74 (seed 834, 17,510 cycles), median 4.17, 63 draws under 4; 128-cycle latency worst 3.80; six engines 2.95 (block 17.71); delta 2.42; listed figures 3.70, 3.75, 2.90, 2.40 met on every draw (runs/throughput_draws.rst)"
relayout2_route,4,313.2,detailed route,,,,,0,,,"make route at 89d2c62 from the base global route of the same flow (-17.2 ps setup SS, TNS -53.1, hold +15.0 FF, branches -8.1..+60.7 ps): 0 markers, 0 antenna, 2 h 31 min router, 14 threads, peak 47.8 GB (runs/relayout.rst)"
relayout2_signoff,4,313.2,sign-off,15.5,0,3.9,,0,27606.6,184442,"make -j4 signoff THREADS=10 SIGNOFF_FLAGS=--record at fe1ec30, signoff 1.6d: SIGNOFF OPEN, 26 groups passed, open clocks (9 clock pins over 60 ps at TT, up to 131.9 ps; port skew 40.4 ps passes) and electrical (4 data pins over 320 ps at SS, 58 at FF); Vt rounds 158 cells to SLVT, 1 to RVT; 175.6 mW, IR 2.04% (runs/relayout.rst)"
relayout2_delta_groute,4,313.2,global route,-34.0,-268.7,-13.9,0,,,,"make delta-groute THREADS=4 from the cached delta tree: 33.06% used, no overflow; branches -11.7..+46.3 ps after the repairs' balance rounds, free-running registers 440.6..560.1 ps; hold -13.9 ps at FF (runs/relayout.rst)"
relayout2_own_checks,4,313.2,own checks,,,,,,,,"in make signoff at fe1ec30 on vtclose.odb: floorplan 0 failed; scan-shift PASS; fourstate PASS; clock-report open (128.1 ps aclk spread SS, 12 pins over 60 ps TT); check-views FAIL at SS, TT, FF on the func SDC arrival notes only (written 374.7 vs check 355.2 ps aclk SS) (runs/relayout.rst)"
relayout2_check_views,4,313.2,own checks,,,,,,,,"make check-views THREADS=3 with the arrival measure in a mode of its own, on the base views of make signoff at fe1ec30: PASS at SS, TT and FF (aclk 374.7/287.2/238.3 ps written and timed); tests/views/run.sh fails the spoiled copy (late aclk note, source line, other corner) and passes the views (runs/relayout.rst)"
relayout2_delta_route,4,313.2,detailed route,,,,,0,,,"make delta-route at 981327e from the delta global route (-34.0 ps setup SS, -13.9 ps hold FF): 0 markers, 0 antenna, 2 h 12 min router, 14 threads, peak 47.8 GB; finish -67.1 ps setup SS, -21.7 ps hold FF (flow's report) (runs/relayout.rst)"
relayout2_delta_signoff,4,313.2,sign-off,11.9,0,-5.3,,0,29027.9,196130,"signoff run signoff/lacewing_delta.toml -j 11 --record at 0745311 on vtclose.odb after Vt rounds (348 SLVT, 19 RVT), signoff 1.6d: SIGNOFF FAIL, 19 groups pass incl. frozen, DRC, LVS, rtl; hold -5.3 ps FF on 1 endpoint, port skew 62.6 ps SS, 7 clock pins over 60 ps TT, 6/11 data pins over 320 ps SS/FF; coverage, mutants, power, IR unmeasured as the delta workload run fails throughput (2.47); rows added to signoff/pending after the run (runs/relayout.rst)"
relayout2_delta_own_checks,4,313.2,own checks,,,,,,,,"beside the delta sign-off on vtclose.odb: floorplan 0 failed (57.7%); scan-shift PASS; fourstate PASS; clock-report open (120.9 ps aclk spread SS, 12 pins over 60 ps TT); check-views PASS at SS, TT, FF (runs/relayout.rst)"
delta_bench_measured,4,313.2,sign-off (--only),,,,,,,,"signoff --only bench,coverage,mutants,gatesim,power,ir at 89b9dc9 on the delta's vtclose.odb after the workload run judges its listed figure: all six pass; lines 99.8%, branches 99.7%, mutants 96.7%, 24 of 24 gate-level runs, 173.9 mW, IR 2.04% (runs/delta_bench_measured.rst)"
relayout2_delta_signoff_measured,4,313.2,sign-off,,,,,0,,,"signoff run signoff/lacewing_delta.toml -j 8 --record at 6f29138 on vtclose.odb: SIGNOFF OPEN, 25 groups pass; slack, clocks, electrical and goals open on pending rows (figures in runs/signoff.csv)"
eco_held_nets_probe,4,313.2,eco (probe),,,,,0,,,"one HB1xp67 on the delta's vtclose.odb with 196,929 nets held as special wiring: 24 nets routed, 0 markers after pass 0, 1 min 30 s, 7.6 GB (runs/eco_held_nets.rst)"
eco_held_nets_crash,4,313.2,eco (crashed),,,,,,,,"make eco and make delta-eco with 40 fixes each: router reached 3 and 1 markers, then Signal 11 in dbITerm::setAccessPoint on stale access points after Vt moves; no database (runs/eco_held_nets.rst)"
eco_held_nets_base,4,313.2,eco,15.5,0,4.0,,0,,,"make eco on the base's vtclose.odb: 40 slew buffers, 2 routing rounds (80 then 6 nets) to 0 markers, 0 antenna; finish step and flow/eco.tcl run by hand after the fill and check fixes; flow's two-corner report +15.5 ps setup SS, +4.0 ps hold FF; not signed off (runs/eco_held_nets.rst)"
eco_clock_moves_base,4,313.2,eco,15.5,0,4.1,,,,,"make eco at 00c065a on the base's vtclose.odb: 40 slew buffers, 6 of 10 clock pins over 54 ps at TT moved to a nearer leaf, 2 routing rounds (91 then 6 nets) to 0 markers, 0 antenna; flow's two-corner report +15.5 ps setup SS, +4.1 ps hold FF, no slew violator (runs/eco_clock_moves.rst)"
eco_clock_moves_delta,4,313.2,eco,-24.6,-645.0,-19.1,,,,,"make delta-eco at 00c065a on the delta's vtclose.odb: 1 hold cell, 39 slew buffers, 6 clock pin moves, 2 routing rounds (90 then 2 nets) to 0 markers, 0 antenna; the flow's two-corner report reads as on vtclose.odb (-25.7, -19.4) (runs/eco_clock_moves.rst)"
eco_clock_moves_delta_signoff,4,313.2,sign-off (--only),,,,,18,,,"signoff --only slack,clocks,electrical,routing,drc,lvs on the delta's eco.odb: slack and electrical have nothing failing (only their pending rows fail, as stale), clocks: 2 pins over 60 ps at TT (was 7), port skew 61.8 ps SS unchanged; lvs passes, drc fails on 9 M2.S.6 and 9 M3.S.6 corner-spacing markers at ECO-routed nets (runs/eco_clock_moves.rst)"
eco_clock_moves_base_signoff,4,313.2,sign-off,,,,,22,,,"make signoff THREADS=12 SIGNOFF_FLAGS=--record with HANDOFF=eco on the base's eco.odb (csv not kept): slack passes, electrical has nothing failing (pending row stale), clocks 3 pins over 60 ps at TT (was 9), port skew passes, drc fails on 6 M2.S.6 and 16 M3.S.6 markers at ECO-routed nets; routing, power, IR and verdict not read at the time of the record (runs/eco_clock_moves.rst)"
