run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
bank_wq_depth,umb_bank,synth,5541ea7,,,,,,1243,6410,WQ_DEPTH 4; 3157 flops
bank_wq_depth,umb_bank,synth,5541ea7,,,,,,1645,8206,WQ_DEPTH 6 (default); 4205 flops
bank_wq_depth,umb_bank,synth,5541ea7,,,,,,2075,10509,WQ_DEPTH 8; 5253 flops
bank_scan_enable,umb_bank,place,uncommitted,-0.297,-791.068,0.010,,,2340.7,10591,before: scan_en setup timed at 952 ps; ideal clocks
bank_scan_enable,umb_bank,place,5541ea7,0.026,0.000,0.010,,,2345.1,10684,after: false path on scan_en setup in the flow; ideal clocks
top_first_place,umb,global_place,uncommitted,,,,,,,60766,stopped after 20 min in virtual repair_design on the scan enable; synthesized cell count
bank_scan_enable,umb_bank,place,a123cdf,0.009,0.000,0.010,,,2313.6,10901,rerun with the fanout limit of 24; ideal clocks
top_first_place,umb,global_place,a123cdf,-0.483,-1308.062,-0.013,,,15607.8,99896,fanout limit 24 and repair before timing-driven placement; ideal clocks
top_first_place,umb,place,a123cdf,-0.168,-309.539,0.010,,,15652.6,100282,worst paths from u_read_sched.head_pointer to dma_tkeep; ideal clocks
bank_channels_grt,umb_bank,global_route,a123cdf,,,,0,,2313.6,10901,global route of the placed bank; no overflow so no channel blockage
top_place,umb,global_place,31a9f8b,-0.232,-65.060,-0.009,,,15616.0,94436,Kogge-Stone adders and the RTL's timing fixes; bank abstract at WQ_DEPTH 6; ideal clocks
top_place,umb,place,31a9f8b,-0.003,-0.005,0.007,,,15640.2,94596,worst u_mover.check_command to u_classify.spill_claimed_epoch; ideal clocks
bank_wq_depth,umb_bank,place,31a9f8b,0.014,0.000,0.010,,,2799.8,13000,WQ_DEPTH 8 as the RTL now sets; utilization 51.8%; ideal clocks
top_place,umb,global_place,823ffc4,-0.210,-17.805,-0.014,,,15504.4,93791,bank abstract at WQ_DEPTH 8 and the RTL of that hour; ideal clocks
top_place,umb,place,823ffc4,0.001,0.000,0.009,,,15535.9,94102,setup met at SS; nine core_clk chains of 2365 flops; ideal clocks
top_settled_cases,umb,synth,93eda65,,,,,,10900,69794,clock gates on 16+ flop registers; 21011 flops
top_settled_cases,umb,place,93eda65,-0.139,-11.603,0.010,,,14725.8,87653,worst u_classify.credit to ring_pointer across the strip; 16 core_clk chains of 1278; ideal clocks
top_settled_cases,umb,place,90b2d09,-0.239,-163.675,0.009,,,15603.4,91015,RTL with the ring fix; 4 threads in a side build; global place read -1.765 ns; misses spread over paths that cross the strip; ideal clocks
bank_route,umb_bank,cts,0c11845,0.015,0.000,0.005,,,3412.5,19025,SRAMs on the register tree; 4154 hold buffers after the tree
bank_route,umb_bank,global_route,0c11845,0.003,0.000,0.005,0,,3442.1,19430,no overflow; estimated wires
bank_route,umb_bank,route,0c11845,,,,0,0,3442.1,19430,detailed route with no router violation; ECO stage not finished
bank_views,umb_bank,cts,5f7ebc4,0.015,0.000,0.010,,,3562.1,21076,fresh machine; 8 threads; hold margin 10 ps after the tree
bank_views,umb_bank,global_route,5f7ebc4,0.004,0.000,0.010,0,,3588.4,21438,no overflow; estimated wires
bank_views,umb_bank,route,5f7ebc4,,,,0,0,3588.4,21438,detailed route clean in 34 min on 8 threads
bank_views,umb_bank,final,5f7ebc4,0.014,0.000,0.003,0,0,3588.4,21438,extracted; the ECO stage then mended only negative slack and passed hold 2.5 ps at FF on unchanged; the top's first abstract
bank_eco,umb_bank,eco,177400a,0.014,0.000,0.009,0,0,3599.2,21586,148 hold buffers and every net routed again from its guides in 61 min on 4 threads; extracted
top_fences,umb,global_place,uncommitted,-0.917,-1469.756,,,,14522.8,80177,stand-in bank view; wirelength-driven; repair_design only; no fence; HPWL 2.09 m
top_fences,umb,global_place,uncommitted,-1.698,-4945.865,,,,17687.2,92247,stand-in bank view; fences: ingress and classify west; read scheduler and egress east; HPWL 4.30 m
top_fences,umb,global_place,uncommitted,-1.252,-3379.047,,,,15718.3,85556,stand-in bank view; fences: ingress west; egress east; HPWL 3.04 m
top_fences,umb,global_place,4144048,-0.161,-59.158,-0.015,,,14577.5,85179,bank routed views; no fence; scan ordered by clock gate; 4 threads; 22 min; ideal clocks
top_fences,umb,place,4144048,0.000,0.000,0.010,,,14607.2,85458,setup met at SS; worst dma_tuser to dma_tkeep port (+0.3 ps); ideal clocks
top_tree,umb,cts,uncommitted,-0.288,-188.384,,,,,,tree trials before repair; leaves 30 within 100 um and gates 16 within 50 um; registers 556 to 582 ps mean at SS; estimated wires
top_tree,umb,cts,47cf1ab,-0.193,-16.930,0.010,,,15989.4,97845,5803 hold buffers; registers 372 to 632 ps at SS; worst dma_tready to egress gate enables; 33 min
top_global_route,umb,global_route,47cf1ab,,,,,,,,stopped after 75 min in FastRoute maze routing; no database; 2777 clock nets took 30 min of overflow iterations in a diagnostic run
bank_signoff,umb_bank,signoff,177400a,0.013,0.000,0.009,,37,3484.6,21586,SIGNOFF FAIL; failed bench coverage mutants gatesim ir (1.32%) drc (V1.S.3) record; timing and layout otherwise clean
bank_grid,umb_bank,final,uncommitted,0.009,0.000,0.002,0,0,3587.4,21423,M2 rails under every row; trial to the filled database without the ECO stage; drop 0.41% VDD and 0.45% VSS; no V1.S.3 marker
top_place_frozen,umb,global_place,3ab6d17,-1.199,-640.115,0.018,,,12888.4,68559,density 0.45; scan enable through 345 group buffers; 17 min on 4 threads; bank views of the old grid
top_place_frozen,umb,place,3ab6d17,-0.176,-137.190,0.009,,,12996.6,69142,density 0.45; 2270 endpoints miss on longer wires and three RTL paths
top_place_frozen,umb,global_place,c7615a1,-0.529,-323.290,,,,,,density 0.55; 6 threads
top_place_frozen,umb,place,c7615a1,-0.013,-0.098,0.010,,,12976.3,69445,density 0.55; eight misses from u_bank3 return data; bank views of the old grid
bank_rebuild,umb_bank,route,3ab6d17,0.009,0.000,0.018,0,0,3631.7,22031,M2 rails; detailed route clean in 39 min on 8 threads
bank_rebuild,umb_bank,eco,f8913ae,0.011,0.000,-0.000,0,0,,,second ECO try: 1640 hold buffers; an SRAM data pin at -0.1 ps at FF; no database
bank_rebuild,umb_bank,eco,c131cba,0.011,0.000,0.009,0,0,3685.8,24345,third ECO try: 2314 hold buffers incl. macro pins within 33 ps; extracted
bank_rebuild,umb_bank,signoff,c131cba,0.010,0.000,0.009,,0,3685.8,24345,every design check passes; failed only the three pending rows of the old grid; drop 0.42/0.45%; record written
top_place_frozen,umb,place,c131cba,-0.011,-0.193,0.010,,,12944.8,69099,density 0.55 against the partition's final views; worst prefetch_read to link_word (-11.0 ps)
bank_rebuild,umb_bank,signoff,310b949,0.010,0.000,0.009,,0,3685.8,24345,SIGNOFF PASS; 28 checks passed; record within 2%; 26 min with 10 jobs
bank_release,umb_bank,signoff,4c9e8c0,0.010,0.000,0.009,,0,3685.8,24345,clean clone rebuilt from an empty build folder (99 min on 8 threads); outputs but the GDS byte for byte the signed-off build's; SIGNOFF PASS in 43 min with 4 jobs
top_tree_final_rtl,umb,cts,4c9e8c0,-0.138,-88.235,0.009,,,14795.9,84454,gates over 64 flops split and partitions on branches; core_clk 432 to 692 ps at SS; 10138 hold buffers
top_global_route_final,umb,global_route,e779ce7,,,,47847,,,,trial on the placed top: flat adjustment 0.25; five extra rounds
top_global_route_final,umb,global_route,72096e0,,,,9857,,,,trial on the placed top: per-layer adjustments; five extra rounds; rest over the west UMT macro
top_global_route_final,umb,global_route,b314e25,,,,1161,,,,trial on the placed top: UMT pair back to back; five extra rounds
top_tree_final_rtl,umb,cts,b314e25,-0.188,-62.296,0.010,,,14954.8,86712,UMT pair back to back (placed -0.6 ps); core_clk 417 to 698 ps at SS; 11605 hold buffers
top_global_route_final,umb,global_route,b314e25,,,,,,,,stage on the clock tree's database: stopped in extra round 32 of 50 after 129 min; no overflow figure printed
top_clock_trunk,umb,cts,3ce954f,-0.495,-139.5,-0.085,,,,,tree only before repair on the placed top (older RTL); core_clk trunk; registers 396 to 596 ps at SS (2nd to 98th pct 406 to 446); 1723 hold endpoints at FF against 3509 stock
top_clock_trunk,umb,cts,3ce954f,-0.130,-4.709,0.010,,,14493.4,80652,whole stage with repair on the same placement; 328 setup endpoints at the end of repair against 2558 stock; 5658 hold buffers against 11605
bank_final_rtl,umb_bank,signoff,8a4622d,0.010,0.000,0.009,,0,3685.8,24345,whole sign-off of the clean rebuild (4c9e8c0's build) on the final RTL: SIGNOFF PASS 28 passed in 55 min -j 4
top_clock_trunk,umb,cts,2ed74a7,-0.064,-6.801,0.010,,,14337.3,77508,whole stage on the final RTL's placement (4 threads): registers 239 to 581 ps at SS incl. match_clk; 3124 hold buffers (HB cells); not routed
top_first_pass,umb,cts,8a4622d,-0.132,-97.023,0.009,,,14495.4,78747,stock tree on the final RTL with HB hold cells: 4213 hold buffers; registers 239 to 723 ps at SS
top_first_pass,umb,global_route,6778f70,-0.524,-927.372,-0.108,1462,,14495.4,78747,stock tree; ten rounds with congestion allowed; no repair; global route parasitics
top_first_pass,umb,global_route,eecd54e,-0.452,-881.566,-0.127,1175,,14337.3,77508,trunk tree (4 threads); ten rounds with congestion allowed; no repair; global route parasitics
top_first_pass,umb,route,34456d6,,,,,21433,14337.3,77508,trunk pass; four rounds on 12 threads in 70 min; 16305 violations west of and below the UMT pair and 3688 over the link pair
top_first_pass,umb,eco,34456d6,-0.579,-2438.345,-0.191,,21433,,,extracted from the dirty route; ECO skipped (eco_skip); 5232 slew or capacitance violations
top_congestion,umb,place,aeaff12,-0.004,-0.019,0.009,592,,12922.0,69111,link pair back to back; overflow by the route probe without the tree (x400 491)
top_congestion,umb,place,aeaff12,-0.070,-1.322,0.010,401,,12988.1,69858,link pair back to back and cells padded one site; route probe overflow
top_congestion,umb,place,aeaff12,-0.031,-0.307,0.010,591,,12986.0,69750,link pair back to back and density 0.48; route probe overflow (x325 331)
top_congestion,umb,global_place,aeaff12,,,,,,,,link pair back to back and -routability_use_grt: SIGFPE in dpl::Opendp::pointOffMacro during the timing-driven repair
top_congestion,umb,place,93d6412,-0.010,-0.204,0.010,327,,12943.1,69409,first pass floorplan and cells padded one site; route probe overflow
top_congestion,umb,place,65db5b2,-0.010,-0.014,0.010,265,,12945.2,69288,first pass placement; route probe overflow without the tree (x325 79 and x400 119)
top_congestion,umb,place,99e06cf,-0.125,-41.087,0.010,15,,12931.0,69385,soft blockages below both macro pairs; route probe overflow 15
top_second_pass,umb,cts,99e06cf,-0.146,-50.895,0.009,,,14290.8,77363,soft blockages below the macro pairs; trunk tree; registers 240 to 571 ps at SS; 2884 hold buffers; 8 threads
top_second_pass,umb,global_route,99e06cf,-0.507,-952.996,-0.132,68,,14290.8,77363,ten rounds with congestion allowed (44 overflows at x 250 um and 22 at x 400 um); no repair; global route parasitics; 8 threads
top_rtl_names,umb,synth,aeaff12,,,,,,9940.8,56446,before: flat array names and recoded state machines; 21139 flops; RTL match 2337 RTL registers without a partner (first routed pass)
top_rtl_names,umb,synth,419f7de,,,,,,9944.9,56520,arrays named NAME[index][bit] and -nofsm; 21131 flops; RTL match on the scan database 115 without a partner and 12 outputs differing
top_rtl_names,umb,synth,04bb2b8,,,,,,10110.4,57230,and -keepdc on each synth step; 21536 flops; 52969 logic cells by the size check; RTL match passes on the scan database (6 of 6)
top_second_pass,umb,place,8241d04,-0.023,-0.308,0.010,,,13156.4,70437,RTL-match synthesis (21536 flops) with soft blockages below the macro pairs; 4 threads
top_second_pass,umb,cts,8241d04,-0.072,-31.647,0.010,,,14557.7,78577,RTL-match synthesis; registers 252 to 587 ps at SS; partition pins 240 to 243 ps for 205; 1837 hold buffers; 4 threads
top_second_pass,umb,global_route,8241d04,-0.521,-1042.703,-0.126,292,,14557.7,78577,RTL-match synthesis; 218 of the overflows at x 400 um over the link-table pair; no repair; global route parasitics; 4 threads
top_second_pass,umb,route,99e06cf,,,,,593,14290.8,77363,still running at landing: 593 violations after rounds 0 to 11 of 0 to 19 (12 threads); no routed database
top_third_pass,umb,global_route,8241d04,-0.432,-732.403,-0.079,740,,14557.7,78577,experiment: clock nets held to M5-M7 on the same tree database; registers 271 to 541 ps (2nd to 98th pct) against 271 to 586; 553 overflows on M6; 2 threads; not adopted
top_third_pass,umb,route,428ea0a,,,,,824,14557.7,78577,RTL-match synthesis with soft blockages; twenty rounds in 4 h 36 min on 12 threads; 303 violations at x 400 um and 158 at x 300 um
top_third_pass,umb,final,9b0161e,-0.690,-1940.961,-0.144,,824,14557.7,78577,report-only ECO; extracted; 3515 slew or capacitance violations; sign-off slack -0.690 ns at SS and -0.144 ns at FF; flat clock 426 to 682 ps at SS; IR 5.49% VDD; 74 merged nets
top_third_pass,umb,signoff,b1bda46,-0.690,-1941,-0.144,,,14372,78577,whole signoff run in 1 h 29 min on 11 jobs: SIGNOFF FAIL; 22 checks pass; open routing ir drc lvs slack clocks electrical; record failed (no row yet); deck 9 of 12 items fail with 290 markers; area is sign-off's cell_area_um2
bank_new_machine,umb_bank,signoff,834a87a,0.010,0.000,0.009,,0,3685.8,24345,partition rebuilt from synthesis on a new machine (8 threads); 2314 ECO hold buffers as before; SIGNOFF PASS 28 passed; record 22 of 22; 78 min with 4 jobs
top_fourth_pass,umb,place,834a87a,-0.021,-0.626,0.009,,,,71442,both macro pairs back to back; 268 tie cells; 173 hold buffers; equals the previous session's second try
top_fourth_pass,umb,cts,834a87a,,,,,,,,registers 236.8 to 559.3 ps at SS; SRAMs 393.1 to 396.6; partition pins 192.0 to 193.8; trunk rule on 9 nets; repair not finished at landing
handoff_views,umb_bank,views,a7b6cae,0.010,0.000,0.009,,,,,make views-base partition part from copies of the rebuild (outputs equal to the release build); committed SDC read back as sign-off; resolved SDC +11.0 ps setup at SS; top part stops (no routed top)
bank_session_eleven,umb_bank,signoff,8a2a0b7,0.010,0.000,0.009,,0,3685.8,24345,partition rebuilt from synthesis at 8 threads in 50 min; 2314 ECO hold buffers; SIGNOFF PASS 29 passed (die-area goal 2 of 2); record 22 of 22; 26 min with 4 jobs
top_fifth_pass_base,umb,place,561eb37,-0.021,-0.626,0.009,6412,,,71442,"fourth pass floorplan placed again (same figures); probe 6412 overflow after 10 rounds, 4449 at x 400 to 425 (link pair) on M4 and M6; tree stopped"
bank_functional_eco,umb_bank_eco,signoff,4fd3d1a,0.011,0.000,0.009,,0,3688.3,24367,revision B on the frozen database: 23 cells added 0 moved 1 removed; route clean on the second attempt after DRT-1231; SIGNOFF PASS 29 passed; 39 min with 4 jobs
top_fifth_pass_50um,umb,place,aaf006b,-0.235,-43.544,0.029,12169,,,,table pairs 50 um clear of the port span; probe overflow at x 275 to 300 (UMT pair in classify's cells); 4 threads
top_fifth_pass_100um,umb,place,de9e2a5,-0.102,-32.601,0.029,7,,,,table pairs 100 um clear; probe 7 overflows; worst paths on the return bus; 4 threads
top_fifth_pass,umb,place,bb6d322,0.000,0.000,0.026,11,,,,table pairs 150 um clear; probe 11 overflows; 400 hold buffers; 4 threads
top_fifth_pass,umb,cts,bb6d322,-0.009,-0.011,0.010,,,,77443,core_clk registers 304.2 to 401.0 ps; SRAMs 418.2 to 426.2; partition pins 157.2 to 193.9; 2462 hold buffers; 8 threads
top_fifth_pass,umb,global_route,bb6d322,-0.226,-139.407,-0.027,40,,14439.1,77443,no repair on global route parasitics; worst paths the return bus from u_bank0; NDR dropped on 2 trunk nets; no detailed route started
top_fifth_pass_padded,umb,cts,79f75a4,-0.009,-0.016,0.010,,,,,branch pads: SRAMs 331.8 to 339.8 ps; partition pins 158.2 to 194.9; 2072 hold buffers; 4 threads
top_fifth_pass_padded,umb,global_route,79f75a4,-0.187,-163.063,-0.031,46,,14399.0,77056,branch pads; no repair on global route parasitics; NDR dropped on 1 trunk net; 4 threads
bank_final_config,umb_bank,signoff,7dfd3ea,0.010,0.000,0.009,,0,3685.8,24345,frozen database at this commit's flow (rebuilt identical in a worktree); config with the shift run; SIGNOFF PASS 29 passed; bench 15 of 15; mutants 2 of 2; record 22 of 22
top_fifth_pass_repair,umb,global_route,484cab4,-0.036,-0.753,-0.002,40,,14580.1,78538,repair on global route parasitics (2824 resized; 227 buffers; 33 hold buffers); 57 min at 8 threads; incremental routes left some congestion (count not reported)
bank_eco_main,umb_bank_eco,signoff,0b5ef95,0.011,0.000,0.009,,0,3688.3,24367,revision B rebuilt by make in main from the frozen database (23 added 0 moved 1 removed; DRT-1231 retry once); SIGNOFF PASS 30 passed; equiv 6 of 6; frozen 7 of 7; record 26 of 26
top_fifth_pass,umb,route,484cab4,,,,,72246,,,detailed route round 0: 72246 violations in 20.6 min at 8 threads; round 1 at 30%: 73185; stopped at landing
sixth_pass_bank,umb_bank,signoff,74abd77,0.010,0.000,0.009,,0,3685.8,24345,rebuilt by make from an empty build folder at 8 threads (bank about 60 min to abstract); same figures as the frozen database; SIGNOFF PASS 29 passed; first run without the GDS failed drc and lvs for the missing file
sixth_pass_bank_eco,umb_bank_eco,signoff,74abd77,0.011,0.000,0.009,,0,3688.3,24367,revision B by make from that rebuild (23 added 0 moved 1 removed; DRT-1231 retry once); extra bench with the shift run; SIGNOFF PASS 30 passed; record 26 of 26
sixth_pass,umb,place,74abd77,-0.113,-52.660,0.010,,,15386.7,73080,placement converged (no divergence); keep_resize 0 and routability passes off; 8 threads; same WNS and TNS as the four-thread trial
sixth_pass,umb,cts,74abd77,-0.056,-5.750,0.009,,,,80662,core_clk registers 308.0 to 409.1 ps and partition pins 160.8 to 195.7 ps at SS on the estimate; worst setup dma_tuser[39]
sixth_pass,umb,global_route,74abd77,,,,1464,,,,all 1464 overflows in the column x 300 to 350 um over the strip's height (horizontal; M2 464 M4 647 M6 329); 43.5 min; NDR dropped on two trunk nets; detailed route not started
sixth_pass_probe,umb,probe,74abd77,,,,816,,,,make probe-umb on the sixth pass's placement (routability passes off); x 300 to 350 um column; wire 2.54 m
sixth_pass_probe_c,umb,probe,74abd77,-0.090,-35.008,,774,,,,"variant C: density 0.65 (worktree, 4 threads); same column up to 131 a bin; wire 2.39 m"
sixth_pass_probe_m6,umb,probe,74abd77,-0.113,-52.660,,836,,,,partition abstract with its own M6 shapes as obstructions (worktree only); 242 on M7 over u_bank1; not adopted
sixth_pass_probe_a,umb,probe,74abd77,-0.193,-26.689,,136,,,,"variant A: routability passes on without the kept repair (worktree, 4 threads); at most 23 a bin; wire 2.26 m; adopted at f78286e"
sixth_pass_a,umb,cts,f78286e,-0.164,-9.809,0.010,,,16877.0,81441,"variant A's tree (worktree, placement 4 threads, tree 8); worst paths egress slot registers to dma_tuser and dma_tdata; partition clock pins 128.8 to 196.2 ps"
sixth_pass_a,umb,global_route,f78286e,,,,424,,,,"variant A's global route (worktree, 8 threads, 26 min); all in the x 300 to 350 um column, at most 2 a cell; repair stopped at landing; not routed"
sixth_pass_d,umb,global_place,f78286e,,,,,,,,variant D: egress fenced east; GPL-0301 utilization 203% in the fence box (fixed cells not counted in its width); stopped
sixth_pass_src,umb,signoff,74abd77,,,,,,,,signoff run --only lock design size structure crossings equiv rtl bench coverage mutants (-j 4): lock design size bench (16 of 16) coverage (3 of 3) mutants (2 of 2) pass; equiv rtl structure crossings error for want of build/umb/final.odb
seventh_pass,umb,global_place,a84a6ce,-0.833,-1388.351,0.019,,,,,return merge as a chain of OR stages; nets across x 325 um 3487 (4127 on variant A) and x 300 um 3853 (3727)
seventh_pass,umb,place,a84a6ce,-0.096,-46.980,0.010,,,14850.3,71684,worst egress slot_read to dma_tuser; eight threads; utilization 69.4%
seventh_pass_probe,umb,probe,a84a6ce,,,,4,,,,route probe of the placement (4 threads): 4 overflows in three bins at x 300 um (1 to 2 each); wire 2.00 m (2.26 m on variant A)
seventh_pass,umb,cts,091af95,-0.133,-40.738,0.010,,,16258.1,79641,worst read_sched head_select to the egress slot gates' enables (gate copies clocked at 257 ps); 2477 hold buffers; partition clock pins 159.1 to 195.3 ps for 171.2 ps
seventh_pass,umb,global_route,091af95,-0.179,-150.787,0.008,67,,16535.7,80836,eight threads; 73 min with the repair on global route parasitics (-232 ps before it); overflow in the x 275 to 325 um column at most 1 a cell; worst read_sched head_select to the egress slot gates' enables; not within the detailed-route gate's setup rule
seventh_pass_norepair,umb,global_route,091af95,-0.232,-287.012,-0.002,67,,,,"the same tree without the repair on global route parasitics (route_repair 0; worktree, eight threads); detailed route started to judge the route"
seventh_pass_norepair,umb,route,091af95,,,,,29449,,,"detailed route rounds 0 and 1 left 72786 and 29449 violations (worktree, eight threads); stopped a third of the way into round 2 after 70 min"
seventh_pass_direct,umb,cts,f7ea937,-0.134,-46.029,0.009,,,16062.2,78867,"gates of up to 12 loads drive them directly (305 gates); densest 25 x 10 um bin 68% on the tree (81% before); worktree, six threads, from a84a6ce's placement"
seventh_pass_direct,umb,global_route,f7ea937,-0.290,-264.814,0.018,36,,,,"no repair on global route parasitics (worktree, eight threads); overflow at x 275 to 325 um, at most 11 a bin"
seventh_pass_size,umb,synth,f5a0e44,,,,,,,,"sign-off's size check: 54128 cells on a84a6ce's three-stage merge (fails, at most 54000); 53611 with two stages (passes)"
seventh_pass_two_stage,umb,place,f5a0e44,-0.115,-61.666,0.010,,,15028.5,71859,two-stage return merge; eight threads; densest 25 x 10 um bin 60%
seventh_pass_two_stage_probe,umb,probe,f5a0e44,,,,75,,,,"route probe (4 threads): 75 overflows at x 300 um (3 to 25 a bin, at most 2 a cell); wire 2.08 m; 4 with three stages"
seventh_pass_direct,umb,route,f7ea937,,,,,64679,,,"detailed route round 0 (worktree, seven threads): 64679 violations (72786 without the small-gate change)"
seventh_pass_two_stage,umb,cts,f7ea937,-0.065,-22.101,0.009,,,16171.3,78562,tree of f5a0e44's placement with small gates driving their flops (327 gates); eight threads by make; worst egress slot_read to dma_tuser; 2161 hold buffers; core_clk registers 300.2 to 412.5 ps
seventh_pass_direct,umb,route,f7ea937,,,,,24187,,,"detailed route round 1 (worktree, seven threads): 24187 violations (29449 without the small-gate change; the third pass 24276); stopped at landing in round 2"
seventh_pass_two_stage,umb,global_route,f5a0e44,-0.172,-85.909,-0.006,175,,,,"global route of the netlist of record's tree without the repair (worktree, eight threads): 175 overflows at x 300 um, at most 2 a cell; hold -6.3 ps at SS before repair"
eighth_pass_grid_only,umb,place,629ddf7,-0.111,-81.130,0.010,,,15073.8,72059,netlist of record (f5a0e44's RTL) with the strip's M2 rails; eight threads by make
eighth_pass_grid_only_probe,umb,probe,629ddf7,,,,13,,,,route probe with the M2 rails: 13 overflows (75 without them); M2 resource 2017627 against 2253354; wire 2.10 m
eighth_pass_rtl_size,umb,synth,8ffdfaa,,,,,,,53837,sign-off's size check with every RTL mend: 53837 logic cells against 54000 (53611 before); 58158 synthesized
eighth_pass,umb,place,8ffdfaa,-0.069,-24.891,0.010,,,15146.1,72593,every RTL mend and the M2 rails; eight threads by make
eighth_pass_probe,umb,probe,8ffdfaa,,,,2,,,,route probe: 2 overflows (one on M4 and one on M6); wire 2.08 m
eighth_pass,umb,cts,8ffdfaa,-0.084,-6.413,0.009,,,16333.6,79648,tree by make at eight threads; 2244 hold buffers; worst dma_tuser[38]; core_clk registers 299.5 to 408.7 ps; partition pins 185.3 to 195.2 ps for 175.0
eighth_pass,umb,global_route,8ffdfaa,,,,9,,,,"global route of the tree by make (eight threads): 9 overflows (8 on M4, 1 on M2), at most 1 a cell; wire 2.15 m; repair not finished at landing"
bench_split,umb,bench,34d0275,,,,,,,,bench as class methods: bench step 56 s (2337 s before); lock/design/bench/coverage/mutants 8 min 50 s on 3 jobs; bench 16/16 coverage 3/3 mutants 2/2 (survivor 26)
bank_rebuild_signoff,umb_bank,signoff,d8dd8f5,0.0102,,0.0087,,0,3685.8,24344,partition rebuilt from synthesis at 8 threads on this machine; SIGNOFF PASS 29 checks in 28 min on 3 jobs; power 49.7 mW; first whole run failed only record (two wrap figures not recorded)
eighth_pass,umb,route,0779e8f,,,,,5035,,,"detailed route at twelve threads, eight rounds: 5035 violations, 4569 in the pocket x 305-335 y 190-240 um; global route -179.9 ps SS without repair"
eighth_pass,umb,eco,cc19207,-0.400,-436.586,-0.033,,,,,ECO report-only on the filled database's extraction; repair on a copy reached -197 ps and was OOM-killed in its route
eighth_pass_signoff,umb,signoff,cc19207,-0.400,-418.6,-0.033,,5035,,45926,signoff all but drc: PARTIAL 22 passed; open slack routing lvs(197 shorts) electrical(6307 slew SS) clocks(port skew 53.6 ps; slew 142.8 ps TT) ir(3.54% VDD); drc separately 3 of 17 items
ninth_gain_trial,umb,global_place,2cf36b0,,,,,,,,repair_design -pre_placement on the scan database after the rough placement: generation registers behind 2 to 4 buffers (18 with the repair on the rough placement); 62 s on two threads
ninth_pass,umb,place,4cac805,-0.214,-92.855,0.010,,,15333.3,75990,wide nets as trees before placement and every cell padded by two sites; eight threads by make
ninth_pad_only,umb,place,4cac805,-0.191,-204.184,0.008,,,15358.1,73387,padding alone without the trees (worktree); generation registers behind up to 16 buffers
ninth_pass,umb,cts,4cac805,-0.204,-71.299,0.009,,,16571.3,83310,2198 hold buffers; worst dma_tuser[85] from u_egress.slot_read[1][0]_reg
ninth_pass,umb,global_route,4cac805,-0.432,-509.887,-0.076,514,,16571.3,83310,514 overflows (M2 166 M4 238 M6 102); wire 2.55 m against 2.15 m; worst prefetch_handle to link_word_inverted; not routed
eighth_eco_repair,umb,eco,2cf36b0,-0.197,,,,,,,ECO with repair on a copy of the eighth route: 6165 new or resized cells and 11937 nets; its detailed route reached 62831 violations at 70% of round 0 in 22 min and 37.3 GB; stopped by hand
tenth_trees,umb,place,e795c45,-0.136,-63.381,0.010,,,15267.1,75615,RTL with the eighth mend; trees before placement and no padding (worktree by make at eight threads); densest bin in the handle array's box 1462 signal pins
tenth_blockage,umb,place,c9d4c0a,-0.103,-96.322,0.002,,,15268.0,75616,partial blockage 60% over x 265-345 y 185-245 um in global placement (worktree by make at eight threads); densest bin in the box under 1240 signal pins
tenth_region,umb,global_place,e795c45,,,,,,,,egress output entries and read pointer copies (1438 instances) in a region at x 712-759 um with the blockage: global placement diverged (GPL-0305)
tenth_trees,umb,cts,e795c45,-0.084,-27.593,0.010,,,16480.8,82782,2255 hold buffers
tenth_blockage,umb,cts,c9d4c0a,-0.126,-101.014,0.010,,,16422.9,82519,2287 hold buffers
tenth_trees,umb,global_route,e795c45,-0.343,-167.521,-0.033,8,,16480.8,82782,8 overflows (M2 1 M4 7); wire 2.35 m; worst announce_umt_handle through gain-tree BUFx2 at 157-272 ps slew; no repair
tenth_blockage,umb,global_route,c9d4c0a,-0.426,-383.942,-0.073,45,,16422.9,82519,45 overflows; wire 2.52 m; worst announce_umt_handle; no repair; not routed
tenth_trees_repair,umb,global_route,e795c45,-0.126,-87.904,0.010,8,,16753.9,84212,global route with its repair on the trees-alone tree database (copy; route_repair 1): 911 slew buffers and 126 hold buffers; worst announce_umt_handle then dma_tuser[41]; 74 min; not routed
eleventh,umb,synth,553c821,,,,,,10190.1,58083,RTL with the second recent flag (52016f0); synthesized cells
eleventh,umb,place,553c821,-0.128,-94.374,0.027,,,15290.4,75331,trees before placement; by make on eight threads
eleventh,umb,cts,553c821,-0.097,-34.372,0.010,,,16488.9,82280,1999 hold buffers
eleventh,umb,global_route,553c821,-0.129,-89.011,-0.004,587,,16838.2,84159,global route with its repair (route_repair 1): first route 587 overflows (M2 169 M4 259 M6 135; trunk NDRs dropped) wire 2.41 m; 862 slew buffers; setup repair -206 to -107 ps (RSZ-0062); 584 hold buffers; worst announce_umt_handle then dma_tdata[5]; 112 min on eight threads
eleventh_probe,umb,probe,553c821,,,,282,,,,route probe of the eleventh placement (6 threads): 282 overflows (M2 82 M4 144 M6 50) all in bins at x 300-350 um y 150-255 (at most 68 a bin at x 300 y 225); wire 2.29 m
eleventh_blockage_probe,umb,probe,61dadee,-0.159,-115.717,0.025,1181,,15297.9,75523,partial blockage at x 270-350 y 160-255 um max density 60% during global placement (worktree; place on eight threads; probe on six): 1181 overflows (M2 367 M4 601 M6 185) moved to bins at x 325-375 um; wire 2.40 m; figures of the place stage; not adopted
twelfth_density_050,umb,probe,32f343f,-0.186,-190.835,0.010,114,,15257.9,75254,placement density 0.50 from the eleventh pass's scan database (worktree; place on four threads; probe on six): 114 overflows (M2 37 M4 59 M6 16) all in bins at x 300 um; wire 2.33 m
twelfth_density_045,umb,probe,32f343f,-0.200,-150.057,0.008,36,,15371.4,75949,placement density 0.45 as above: 36 overflows (M2 8 M4 16 M6 10) all in bins at x 300 um (at most 8 a bin); wire 2.40 m; adopted as the twelfth pass's placement
twelfth_density_040,umb,probe,32f343f,-0.370,-610.980,0.010,18,,15382.0,76173,placement density 0.40 as above: 18 overflows (M2 4 M4 10 M6 3) at x 300 um; wire 2.51 m; setup after placement -370 ps; not adopted
twelfth_routability_grt,umb,global_place,32f343f,,,,,,,,routability passes judged by global route (place_routability_use_grt 1; worktree; four threads): Signal 8 in dpl::Opendp::pointOffMacro during the timing-driven repair after 24 routability iterations
twelfth,umb,place,abe65e8,-0.200,-150.057,0.008,,,15371.4,75949,density 0.45; the trial's databases (four threads) taken into the build folder with stamps for the committed settings
twelfth,umb,cts,abe65e8,-0.127,-107.039,0.010,,,16533.2,82860,tree on ten threads by make; 2089 hold buffers (2790 endpoints)
bench_stored_stall,umb,bench,a4afcd3,,,,,,,,signoff --only lock design bench coverage mutants on 3 jobs: bench 16/16 (runs 56 s) coverage 3/3 lines 99.884% branches 99.379% mutants 2/2 (survivor 26); expiry_stored_stall alone 132530 cycles in 11.9 s
twelfth,umb,global_route,abe65e8,-0.243,-217.878,-0.020,135,,16877.7,85091,global route with its repair on ten threads by make: first route 135 overflows (M2 39 M4 72 M6 21) at x 300-330 um; 954 slew buffers; setup repair -354 to -194 ps (RSZ-0062); 23 hold buffers; 129 overflows after the repair's routes; wire 2.48 m; 88 min
twelfth,umb,route,abe65e8,,,,,22188,,,detailed route on fourteen threads by make: eight rounds 95258 52524 54848 32384 26595 24231 23045 22188 in 2 h 14 min (peak 32.1 GB); 21377 of them at x 290-345 um y 170-230 um
twelfth,umb,eco,abe65e8,-0.396,-711.487,-0.040,,,,,"ECO stage report-only on the filled database's extraction: setup -395.7 ps (worst bank_ready[3] to link_write_chunk[4]), hold -39.7 ps FF, 3057 slew or capacitance violations; 6492 setup and 323 hold endpoints; GDS written"
bank_rebuild_empty,umb_bank,signoff,26e8c43,0.0102,,0.0087,,0,3685.8,24344,partition rebuilt by make from an empty build folder on a new machine at eight threads (78 min to its GDS and abstract; its ECO stage 2314 hold endpoints mended and a route of 7238 to 0 violations); SIGNOFF PASS 29 checks in 34 min on 3 jobs; power 49.7 mW; every figure as bank_rebuild_signoff
top_rtl_checks,umb,signoff,26e8c43,,,,,,,,signoff --only lock design bench coverage mutants on 4 jobs in 7 min 35 s: 5 passed; bench 16 of 16 (runs 45 s); lines 99.884% branches 99.379%; mutants 29 of 30 and control 20 of 20; survivor 26
twelfth_rebuild,umb,place,26e8c43,-0.1995,-150.057,0.008,,,15371.4,75949,the twelfth pass by make from an empty build folder against the partition's views of bank_rebuild_empty; floorplan to scan on eight threads; global placement and placement on four threads (35 min); every figure as twelfth
twelfth_rebuild,umb,cts,26e8c43,-0.1274,-107.039,0.0100,,,16533.2,82860,tree on ten threads by make in 27 min; every figure as twelfth
twelfth_rebuild,umb,global_route,26e8c43,-0.2431,-217.878,-0.0195,135,,16877.7,85091,global route with its repair on ten threads by make in 102 min beside a trial; first route 135 overflows (M2 39 M4 72 M6 21); wire 2.48 m; every figure as twelfth; detailed route started on fourteen threads and not finished at this record
twelfth_rebuild_traffic,umb,place,ee1744f,,,,,,,,strip_traffic.tcl on the rebuilt placement: densest 10 um bins at x 400 and 210 um (11.9 and 11.5 pins per um2); the column x 280-350 up to 10.75; nets across x 320 um 3816 (2913 spanning under 100 um) against 2543 at x 400 um and 1637 at x 200 um
band_blockage_trial,umb,probe,26e8c43,-0.2724,-332.494,0.0102,1,,15356.7,75927,worktree trial: place_partial_blockages {{250 165 345 200 60}} from the rebuilt scan database on four threads; probe on four threads 1 overflow (M4); wire 2.37 m; densest bins moved to y 200-220 um at 13.0 pins per um2; not adopted
band_blockage_trial,umb,cts,26e8c43,-0.1991,-303.414,0.0100,,,16540.8,82924,the trial's tree on four threads (32 min); global route started and not finished at this record
band_blockage_trial,umb,global_route,26e8c43,,,,2,,,,the trial's global route on four threads: first route 2 overflows (M4 1 M6 1) against 135; wire 2.44 m against 2.48 m; repair_design 612 buffers in 387 nets against 954; setup repair from -285.9 ps against -354.5 ps and not finished at this record
make_signoff_banks,umb_bank,signoff,d35eb1e,0.0102,,0.0087,,0,3685.8,24344,"make signoff with SIGNOFF_CONFIGS of the two partition levels and the partition's own checks, from an empty build folder on a new machine (the partition built by make on eight threads in 62 min; the Makefile then uncommitted and as at d35eb1e); SIGNOFF PASS 29 checks; check-targets-umb_bank 9 of 9; scan flush of both revisions passes; 71 min 33 s for both levels on four jobs"
make_signoff_banks,umb_bank_eco,signoff,d35eb1e,0.0108,,0.0087,,0,3688.3,24348,"the same run: ECO by make (23 added; DRT-1231 retry once) and SIGNOFF FAIL on record alone (29 passed): bench_cycles 20794 against 25525 recorded and three other bench figures from before the class-method bench; the two wrap figures not recorded"
make_signoff_eco_record,umb_bank_eco,signoff,d35eb1e,0.0108,,0.0087,,0,3688.3,24348,"after signoff run --only lock,design,bench --record renewed revision B's bench figures (as the base revision's at 934f22f): make signoff-umb_bank_eco SIGNOFF PASS 30 checks (equiv 6 of 6, frozen 7 of 7, record 28 of 28) in 20 min 54 s on four jobs"
make_signoff_top,umb,place,fb02ce7,-0.1995,-150.057,0.008,,,15371.4,75949,"make signoff-umb from an empty build folder at the pinned thread counts (scan and earlier on eight, placement on four; 31 min): every figure as twelfth; picture byte-identical to umb_place_twelfth.png"
make_signoff_top,umb,cts,fb02ce7,-0.1274,-107.039,0.010,,,16533.2,82860,"the same run: tree on ten threads (28 min); as twelfth"
make_signoff_top,umb,global_route,fb02ce7,-0.2431,-217.878,-0.0195,135,,16877.7,85091,"the same run: global route and its repair on ten threads (92 min): first route 135 overflows (M2 39 M4 72 M6 21); as twelfth; detailed route started 07:25 on fourteen threads and not finished at this record"
make_signoff_top,umb,route,fb02ce7,,,,,52524,,,"the same run: detailed route on fourteen threads from 07:25; rounds 0 and 1 95258 and 52524 violations as twelfth; not finished at this record"
make_signoff_top,umb,route,ac9817b,,,,,22188,,,"detailed route by make on fourteen threads from the kept global route database (partition views held with make -o while the partition's ECO ran again, then found unchanged by content): eight rounds as twelfth (95258 52524 54848 32384 26595 24231 23045 22188) in 3 h 20 min, 80 min of it beside the partition's ECO on eight threads; peak 31.9 GB"
make_signoff_top,umb,eco,4f117cf,-0.3957,-711.487,-0.0397,,,,,"make signoff-umb SIGNOFF_JOBS=12: fill, extraction, ECO stage report-only (setup -395.7 ps, hold -39.7 ps FF, 3057 slew or capacitance violations; 6492 setup and 323 hold endpoints), final database and GDS, 15:04 to 15:18, as twelfth; route picture byte-identical to umb_route_twelfth.png"
make_signoff_top_checks,umb,checks,4f117cf,-0.4082,-717.020,-0.0397,,,,85091,"make signoff SIGNOFF_CONFIGS= with the four checks on the routed top: targets 9 of 9 and 8 of 8 (SLVT 6.3%); flat clock FAIL (core_clk skew 277/246/234 ps, insertion 580/476/422 ps; match_clk 18 ps, 262 ps); scan flush umb 33 chains 42609 flops, umb_bank 4 chains, umb_bank_eco 4 chains; xcheck FAIL 1144 unknown control values; then read-latency PASS (2949 reads, 4 edges) and flat timing FAIL (func SS -408.2 ps, FF hold -39.7 ps, edge -408.2/+0.1 ps) by their own targets"
make_signoff_top,umb,signoff,4f117cf,-0.3957,-684.3,-0.0397,,22188,16701,94018,"signoff run -j 12 by make signoff-umb on the layout of the present RTL (52016f0), 1 h 56 min: SIGNOFF FAIL 21 passed (equiv 6 of 6, gatesim 24 of 24, bench 16 of 16, mutants survivor 26); failed levels (partition GDS rewritten after its sign-off) and record (eighth pass's figures: power 50.449 against 250.6 mW); open slack (output setup -171.8 ps SS), routing (4 of 45), drc (3 of 24), lvs (145 shorts), electrical (2959 slew SS), clocks (port skew 68.8 ps SS; clock slew 227.4 ps TT), ir (VDD 2.01%, VSS 1.91%); cells column is timed endpoints"
