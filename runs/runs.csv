run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
synthesis,synthesis,,,,,,15816,"114,046 cells, 24,095 flops; standard cells only"
global_place_scan_enable before,global placement,,,,,,,stopped after 20 minutes with scan_en on 23408 pins
global_place_scan_enable after,scan chains,,,,0.0988,,18309,one timing iteration; 16 chains; placed cell area
first_placement scan_en at core speed,placement (stopped),-714,-3630469,,,,,21817 violating endpoints at the start of setup repair
first_placement,placement,-2.07,-2.23,-7.21,,,17705,grant loop +28.7 ps; utilization 47.1%; slew left on a 777-load tie net
ci_flow,scan chains,,,,,,,make ci-flow passed in 28.5 minutes; 20.9 of them in global placement
placement,placement,-3.28,-6.79,-8.77,0.0987,,18165,grant loop +96.8 ps; utilization 47.0%; SLVT 13.6%
cts,clock tree,-26.4,-490,-102.7,,,20049,"skew 228 ps at slow corner; 14,070 hold buffers; hold repair incomplete (RSZ-0064); 1,780 port registers outside 30 ps"
route reserve 0.25,global route (stopped),,,,47634,,,"earlier placement; 3 iterations; overflow over context banks 2 and 3"
route reserve 0.2 and 0,global route (trial),,,,45,,,"8 iterations; M2 to M4 keep 20%, M5 to M7 none"
route,global route (stopped),-696,-681930,-215,0,,,"13 iterations in 23.5 minutes; worst on the context read into a lane; stopped in setup repair to add the cut for scan_en into ring_clk"
dts_r4 (RTL ccee8df),placement,-80.22,-90.37,-7.06,,,18146,"frozen RTL, 113,846 cells; scan_out[7] 80 ps short"
dts_r4 second pass (stitch c63fc62),placement,-5.87,-10.01,-8.16,,,18148,"grant loop +8.2 ps; SLVT 12.9%; utilization 47.0%"
dts_r5 (RTL be3c6a4),placement,3.49,0.00,-7.84,,,18172,"grant loop +25.6 ps; SLVT 13.4%; utilization 47.0%"
dts_r4 clock tree (RTL ccee8df),clock tree,-22.08,-228.36,-111.58,,,,"skew 243 ps at SS; 13,478 hold buffers, hold repair incomplete (RSZ-0064); 1,094 clk port registers beyond 30 ps"
dts_r6 (RTL be3c6a4),placement,1.78,0.00,-6.05,,,,"context banks facing east (floorplan 93f4d35); grant loop +83.39 ps; SLVT 13.4%; utilization 47.1%"
dts_r6 clock tree (RTL be3c6a4),clock tree,-14.91,-197.5,-80.59,,,,"context banks facing east; leaf balancing; skew 154.2 ps SS, 96.7 ps FF; 15,015 hold buffers (RSZ-0064); 672 clk port registers beyond 30 ps"
dts_r6 global route (first),global route,-510.46,-227725.2,-196.80,0,,,"3,008,225 um; setup repair reached -0.18 ps; hold repair at -180.6 ps after 6,990 iterations, stopped by the session end"
dts_r6 global route (second),global route,-280.07,-19647.04,-207.05,0,,,"hold not repaired; the incremental reroute of repaired nets lost the -0.18 ps that setup repair had reached"
dts_r6 detailed route,detailed route (stopped),,,,0,"144,784 at 50% of iteration 0",,"stopped after 40 minutes at 38.6 GB; no routed database"
dts_r7 (RTL be3c6a4),placement,1.78,0.00,-6.05,,,18199,"rebuilt from a clean checkout on a new machine; equal to dts_r6 (grant loop +83.39 ps; SLVT 13.4%; utilization 47.1%)"
dts_r7 clock tree (RTL be3c6a4),clock tree,-16.22,-148.04,-30.17,,,,"clock gates split at macro columns (95 gates, 148 clones); HB delay cells for hold; skew 71.6 ps SS, 41.8 ps FF; 10,623 hold buffers (RSZ-0064); 172 clk port registers beyond 30 ps at SS"
dts_r7 global route,global route,-23.14,-23.14,-26.40,0,,,"2,966,942 um; 12 iterations; two setup repair rounds (-593 before, -298.5 after round 1); ICG enable slew 1,025.6 ps open"
dts_r7 detailed route,detailed route (stopped),,,,0,"273,487 after iteration 0",,"iteration 0 took 93 minutes on 12 threads at a peak of 47.8 GB; stopped at the start of iteration 1; no routed database"
placement trials (density 0.45; padding 1 site),global route (trial),,,,0,,,"no clock tree; grid cells above 90% on M2/M3 about 200,000 in both, as in dts_r7; grant loop +111.41 ps at density 0.45 (runs/route.rst)"
dts_r7 detailed route (bound 0),detailed route,,,,0,"273,487 after iteration 0",,"commit f383747; 1 h 41 min on 12 threads, 47.8 GB peak; 2,743,645 um; violations follow local cell density (runs/drc_markers_r7.png)"
dts_r7 final,final,-278.05,-217067.33,-26.08,,,20482,"flow's own timing on the extracted wires of the iteration-0 route; 131,656 cells, 49.8% without fill, 1,364,326 fill cells"
dts_r7 sign-off (stopped),sign-off,-278.0,-216544,-26.1,,"drc: 29 of 32 rule items fail",,"func SS setup, func FF hold; func TT -69.8 ps; shift SS -33.2 ps; VDD IR 3.73% at 99.5 mW; stopped before lvs, clocks, electrical and the rest reported (runs/signoff.rst)"
trial density 0.45 tree and global route,global route (trial),-9.78,-9.78,-31.64,0,,,"tree: 4,759 hold buffers, setup -6.19, hold -9.84; 3,193,739 um; split gate enable slew 1,126.8 ps (runs/route.rst)"
dts_r7 sign-off (whole),sign-off,-278.0,-216544,-26.1,,"routing: 240,187; drc: 29 of 32 rule items fail",,"commit 5bd78b8; 2 h 22 min on 8 threads; func SS setup, func FF hold; VDD IR 3.73%, VSS 5.71% at 99.5 mW; 43 clock pins over 60 ps at TT; lvs 3,189 shorts; runs/signoff.csv written (runs/signoff.rst)"
dts_r8 placement,placement,5.26,0,-7.50,,,18781,"density 0.45, routability-driven; 47.8%; grant loop +111.41 ps (runs/route.rst)"
dts_r8 clock tree,clock tree,-6.19,,-9.90,,,,"100 gates split (154 clones), 59 enable buffers; 4,757 hold buffers; clk skew 88.0 / 53.6 ps, worst clock pin slew 162.0 ps"
dts_r8 global route (first),global route,-40.9,,,"congestion (GRT-0116)",,,"with slew repair on the global routes: 5,319 buffers, setup -444.8 to -644.8 ps; stopped after setup round 1 (runs/route.rst)"
dts_r8 global route,global route,-1.78,-1.78,-3.26,0,,,"setup rounds then hold repair (341 buffers); 3,192,217 um before repair; 17 tiles above 60% cell area (runs/route.rst)"
dts_r9 placement,placement,-0.11,-0.11,-6.98,,,19687,"two sites of padding a side in global placement and legalization; HPWL 1,328,778 um (1,175,990 in dts_r8); 48.8%; grant loop +139.85 ps (runs/route.rst)"
dts_r9 clock tree,clock tree,-3.86,-22.61,-17.08,,,,"73 gates split (138 clones); 9,942 hold buffers; clk skew 92.9 / 62.7 ps, worst clock pin slew 206.3 ps; densest 10 um tile 63.4%, none above the 75% ceiling"
dts_r9 global route (reserves 35/30/25/15%),global route,,,,"not removed after 17 extra iterations",,,"clocks on M2 to M7; stopped after 90 minutes (runs/route.rst)"
dts_r9 global route trial b,global route,,,,"not removed after 14 extra iterations",,,"reserves 25% on M2 to M4, 15% above; clocks on M2 to M7; stopped after 65 minutes"
dts_r9 global route trial c,global route,-492.69,-255198.92,-252.77,0,,,"reserves 20% on M2 to M4, none above; clocks on M2 to M7; 3,759,941 um; latest clk arrival 883.6 ps; repair held at -263.96 ps; stopped"
dts_r9 global route trial d,global route,-656.62,,-219.65,0,,,"clocks on M4 to M7, trunk at default width; 3,766,712 um; latest clk arrival 838.3 ps; -458.53 ps after the first repair round; stopped"
dts_r9 global route trial e,global route,-599.46,,-129.56,0,,,"trunk at double width on M4 to M7; 3,725,502 um; latest clk arrival 591.1 ps; before repair (runs/route.rst)"
dts_r10 placement,placement,-18.17,-60.48,-6.98,,,20643,"fanout limit 24 and 20% slew and capacitance margins in placement repair: 16,488 buffers in 7,605 nets (7,861 slew and 1,825 fanout misses at those margins); 49.9%; grant loop +155.71 ps; commit 67a310a"
dts_r10 clock tree (stopped),clock tree,-40.78,-4192.5,-431.11,,,,"before repair -422.46 / -559.46 ps; port-register passes piled 14 leaf buffers on the ICGx1 of u_cpl/u_pin_clock_gate (1,053 ps slew, completion port registers 270 ps late); hold repair stalled at -431.11 ps after 7,072 buffers and was stopped; commit 39ec579"
dts_r10b placement,placement,-0.11,-0.11,-6.98,,,19687,"flow of dts_r9 again (fanout limit taken out, cc7f723); the same database as dts_r9"
dts_r10b clock tree,clock tree,-3.86,-22.61,-17.08,,,,"commit 2ba84f0; before repair -208.35 / -100.64 ps; one port-register pass (22 late on 1 leaf); no clock gate over 80 ps at SS to size; 9,942 hold buffers; 40 register clock pins over 100 ps at SS, the worst 206.3 ps behind a 23-load BUFx12f leaf"
dts_r10b global route,global route,-599.46,,-129.56,0,,,"commit 2ba84f0; before repair, identical to dts_r9 trial e: 3,725,502 um in 34 minutes"
dts_eco1 on 3_place,ECO placed (no routes),,,,,,,"15 gates and 2 flops added, none removed or moved; grant loop +155.71 to +13.40 ps; equiv and frozen pass (runs/eco.rst)"
dts_eco2 on 3_place,ECO placed (no routes),,,,,,,"22 gates added, 8 removed, none moved; grant loop unchanged at +155.71 ps; equiv and frozen pass (runs/eco.rst)"
dts_eco1 on 4_cts_tree,ECO (stopped at check_placement),,,,,,,clock tree before its repair; grant loop +110.04 to -39.95 ps; new flops on leaf clkbal_225_net; the start's 7035 clock buffers are off the site grid; worst hold 27.8 ps at the ECO's endpoints
dts_eco2 on 4_cts_tree,ECO (stopped at check_placement),,,,,,,clock tree before its repair; grant loop unchanged at +110.04 ps; the start's 7035 clock buffers are off the site grid; worst hold 2.3 ps at the ECO's endpoints
dts_eco1 on 3_place global-routed,ECO global route,,,,0,,,scratch global route of the placed base; 29 nets routed again incrementally; grant loop +155.71 to +13.40 ps; equiv and frozen pass; worst hold 27.8 ps at the ECO's endpoints
dts_eco2 on 3_place global-routed,ECO global route,,,,0,,,scratch global route of the placed base; 56 nets routed again incrementally; equiv and frozen pass; worst hold 31.5 ps at the ECO's endpoints
dts_eco1 on the base's 5_1_grt,ECO global route,,,,0,,,"base run dts_r10b (commit 2ba84f0), its global routes before repair; 17 instances; new flops on leaf clkbal_884_net; 29 nets routed again; grant loop +117.24 to -166.04 ps; worst hold 19.1 ps at the ECO's endpoints; equiv and frozen pass"
dts_eco2 on the base's 5_1_grt,ECO global route,,,,0,,,"base run dts_r10b (commit 2ba84f0), its global routes before repair; 30 instances; 56 nets routed again; grant loop unchanged at +117.24 ps; worst hold 19.0 ps at the ECO's endpoints; equiv and frozen pass"
dts_r10b global route repair (failed),global route,-294.35,-21210.0,,,,,"commit 2ba84f0; setup round 1 reached -294.35 ps (u_ctx/bypass_row[175]); the incremental route then stopped with GRT-0228 (edge usage 65535); no 5_1_grt.odb"
dts_r10b detailed route trial (iteration 0),detailed route (trial),,,,,169446,,"commit 2ba84f0; on the global routes before repair (5_1_grt_routed.odb), eight threads; iteration 0 in 57 minutes at 27.0 GB peak (dts_r7: 273,487 in 1 h 41 min on 12 threads); M4 and M5 lead metal spacing and rectangle-only"
dts_r10b repair trial (rule kept; clock cells held),global route (trial),-304.81,,,,,,"from 5_1_grt_routed.odb; the incremental router stopped with GRT-0228 inside setup repair"
dts_r10b repair trial (trunk rule off),global route (trial),-132.00,-6556.9,,,,,"from 5_1_grt_routed.odb; 9 endpoints left; incremental route stopped with GRT-0183 heap underflow on a signal net"
dts_eco1 bar from the count (free synthesis) on the base's 5_1_grt,ECO global route,,,,,,,"bar from the count's flops alone; 16 instances; the OA21x2 enable drives 18 pins in 310.69 ps; grant loop +117.24 to -117.61 ps (runs/eco.rst)"
dts_eco1 bar with kept nets on the base's 5_1_grt,ECO global route,,,,,,,"18 instances; found_1 through NAND2, INV, BUFx24 and the base's inverter; grant loop +117.24 to -21.52 ps"
dts_eco1 class_1_withheld on the base's 5_1_grt,ECO global route,,,,,,,"21 instances, the base's inverter of found_1 removed; AND2x6 enable fed from the proceed tree's root 190 um away; grant loop +117.24 to -10.23 ps"
dts_eco1 near buffer copies on the base's 5_1_grt,ECO global route,,,,0,,,"18 instances (15 gates and 2 flops added, 1 removed); grant loop +117.24 to +8.67 ps; worst hold 23.1 ps at the 32 ECO endpoints; 31 nets routed again; design, bench, equiv and frozen pass"
dts_r11 global route (repair stopped),global route,-379.90,-33762.6,,0,,,"commit 2cc961d on the tree of dts_r10b; trunk at the default width; 3,739,848 um, no overflow, setup -807.70 ps before repair; repair_design 2,941 buffers, setup then stalled on u_ctx/gen_bank[3] wd_in[45]; stopped"
dts_r11 detailed route (unrepaired global routes),detailed route,,,,0,2,,"commit 2cc961d; 64 iterations, 1 h 42 min on six threads, 27.1 GB; 75,457 / 18,218 / 16,342 / 1,210 / 185 / 29 after iterations 0 to 5, 2 from iteration 9 (M4 spacing where context banks abut)"
dts_r11 sign-off (stopped),sign-off,-1077.7,,-166.9,,,,"drc and lvs pass; slack, electrical, clocks and ir open (VSS 4.05%); routing check not reached"
dts_r12 placement,placement,-4.27,-4.27,-7.18,,,20176,"commits 5fa11e0 and e73beb6: channel fence (4,168 cells at the floorplan, 4,205 after stitching) and bank-gap blockages; 49.4%; grant loop +133.19 ps; no other cell in the channel (runs/route.rst)"
dts_r12 clock tree,clock tree,-37.96,-983.47,-62.11,,,,"before repair -322.56 / -90.39 ps; setup repair held at -112.61 ps on u_ctx/u_table_lower addr and ended at -47.37 ps; 9,073 hold buffers; clk skew 199.0 ps late; worst clock pin slew 131.8 ps; six 10 um tiles in the channel above the 75% ceiling (78.6%); 87 minutes"
dts_r12 global route (stopped),global route,,,,"not removed after 15 extra iterations",,,"commit e73beb6; 93,902 after two iterations in a scratch route of the same tree (4,100,121 um); 2,706 nets cross the east bank column, 1,148 from west queue flops (scripts/channel_crossings.py); no database written"
dts_eco1 on the fenced 3_place,ECO placed (no routes),,,,,,,"stage of 22adb57; 18 instances (15 gates and 2 flops added, 1 removed); enable on net8481 behind BUFx2 place8482; grant loop +133.19 to +98.99 ps; design, bench, frozen and equiv pass (runs/eco.rst)"
dts_eco1 feed copy on the fenced 3_place,ECO placed (no routes),,,,,,,"commit bd3b68f; enable on net8482, where the base feeds _1592_; 18 instances; grant loop +133.19 to +149.00 ps; worst touched path +9.85 ps; hold 26.4 ps at the ECO endpoints; frozen and equiv pass"
dts_eco2 on the fenced 3_place,ECO placed (no routes),,,,,,,"stage of 22adb57; 30 instances (22 added, 8 removed); grant loop unchanged at +133.19 ps; worst touched path +440.22 ps; hold 40.1 ps; design, bench, frozen and equiv pass"
dts_eco1 on the fenced 4_cts,ECO clock tree (no routes),,,,,,,"stage of 22adb57; 18 instances; new flops on leaf clkbal_773_net; grant loop +88.68 to +54.18 ps; hold 27.6 ps; frozen and equiv pass"
dts_eco1 feed copy on the fenced 4_cts,ECO clock tree (no routes),,,,,,,"commit bd3b68f; 18 instances; grant loop +88.68 to +104.36 ps; worst touched path +7.20 ps; hold 27.2 ps at the 24 ECO endpoints; frozen and equiv pass"
dts_eco2 on the fenced 4_cts,ECO clock tree (no routes),,,,,,,"stage of 22adb57; 30 instances; grant loop unchanged at +88.68 ps; worst touched path +408.33 ps; hold 23.8 ps; frozen and equiv pass"
dts_r13 placement,placement,-5.50,-10.05,-9.08,54 (scratch route of two iterations),,19586,"commit d5e2bf1 (floorplan 06afc19): one column of context banks; grant loop +84.97 ps; scratch global route 3,384,609 um"
dts_r13 tree,clock tree,-4.75,,-6.25,,,,"commit d5e2bf1; 9,512 hold buffers; clk skew 88.7 ps late, 66.4 ps early; worst clock-pin slew 193.0 ps at SS; densest tile 65.0%; grant loop +89.72 ps; 145 port registers beyond 30 ps at SS (corrected check)"
dts_r12c clock tree,clock tree,-59.02,-689.04,-59.63,,,,"commit 7010da4 on the placed database of dts_r12, four threads, 103 minutes; 242 leaves split over 50 ps at SS; 9,096 hold buffers; 33 clock pins over 60 ps at TT (87 on dts_r12), worst 112.1 ps (126.2); clk skew 232.2 ps at SS (189.7); 37 clk port registers beyond 30 ps at SS, spread 60.2 ps (dts_r12: 1, 62.0 ps, once the check propagates the clocks before the wire estimate)"
dts_r12c leaf moves (scratch),clock tree (trial),,,,,,,"commit 4d5ecbf's leaf moves on the tree of dts_r12c after its repair, then detailed_placement; no clock pin over 60 ps at TT, worst 47.5 ps; clk skew 202.8 ps at SS; 56 port registers beyond 30 ps; timing not read"
dts_eco1 on the dts_r13 3_place,ECO placed (no routes),,,,,,,"commit d5e2bf1; 18 instances; grant loop +84.97 to +91.52 ps"
dts_eco2 on the dts_r13 3_place,ECO placed (no routes),,,,,,,"commit d5e2bf1; 32 instances; grant loop unchanged at +84.97 ps"
dts_r13 global route,global route,-7.93,-51.27,0.47,0,,,"commit bdaeca1; 3,506,984 um; before repair -247.90 / -57.18 ps; 1,188 slew buffers, 1,352 hold buffers; grant loop +118.49 ps; densest tile 66.0%"
dts_eco1 on the dts_r13 5_1_grt,ECO global route (no detailed routes),,,,,,,"commit 0961ee2 and later; 18 instances; grant loop +144.24 to +154.03 ps on placement parasitics; hold 24.5 ps at the 73 ECO endpoints"
dts_eco2 on the dts_r13 5_1_grt,ECO global route (no detailed routes),,,,,,,"32 instances; grant loop unchanged at +144.24 ps on placement parasitics; hold 18.8 ps at the 13 ECO endpoints"
dts_r13 detailed route,detailed route,-214.37,-69492.70,-10.09,,0,,"commit 4eb70e7 (flow of bdaeca1 up to the global route); 44 iterations, 2 h 46 min on ten threads, 27.9 GB; 3,247,962 um; timing on the closing stage's extraction before repair"
dts_r13 closing,closing repairs (reroute not finished),0.15,,5.03,,,,"commit e4804b6; 19 leaves split or moved, 3,082 slew buffers, 328 hold buffers; figures before the reroute, new nets unextracted; incremental global route of 7,669 nets stopped after 77 min in maze routing, at the landing"
dts_eco1 on the dts_r13 5_route,ECO detailed route (stopped),,,,,353,,"30 changed nets; first router iteration about 30 min on four threads at 29.5 GB; stopped in iteration 2 to free memory"
dts_r14 placement,placement,1.54,0.00,-6.32,,,19557,"commit 1868216 (RTL 736d321): 114,146 cells after synthesis; utilization 48.7%; grant loop +91.99 ps (grant_valid to in_flight[69])"
dts_r14 tree,clock tree,-68.20,-855.47,-8.63,,,,"commit 1868216; 10,028 hold buffers; clk skew 91.3 ps late, 73.0 ps early; worst clock-pin slew 210.8 ps at SS; worst path grant_message[0] to the address of u_ctx/u_table_lower, whose macro clock arrives 461.0 ps against 599.7 ps at the launching flop; own port check 2 clk port registers beyond 30 ps at SS (worst -30.8 ps) and 23 at FF (worst +45.5 ps)"
dts_r14 global route,global route,-15.20,-53.12,-22.19,0,,,"commit 70a04d8 (RTL 736d321); 3,460,116 um before repair; before repair -216.06 / -65.96 ps; 1,002 slew buffers, setup repair to +0.50 ps, then 1,690 hold buffers with the repair bounded at 100 iterations (RSZ-0064), worst hold on two scan inputs behind clkbuf_5_8_0_clk_regs; grant loop +123.73 ps; densest tile 73.6%; two earlier starts stopped in a stalled hold repair (runs/route.rst)"
dts_r15 detailed route,detailed route,-163.11,-59626.97,-26.77,,0,,"commit 8cb4e49 (stages up to the global route repeat dts_r14); 10 iterations, 59 min on ten threads, 27.5 GB; 3,208,064 um, 2,018,526 vias, no antenna violation; timing on the closing stage's extraction before repair; worst slew 722.53 ps"
dts_r15 closing,closing repairs (reroute not finished),0.02,,5.04,,,,"commit 8cb4e49; 16 leaves split or moved, 2,870 slew buffers, 576 resized, 90 pin swaps, 18 cloned, 270 hold buffers; figures before the reroute, new nets unextracted; 10,381 changed nets, 74 with changed pins and no changed cell; incremental global route stopped after 89 min in maze routing, at the landing"
dts_r16 closing,closing repairs and full reroute,-153.78,-11520.92,-28.56,0,0,,"commit 8ac27df on the dts_r15 routed database; repairs as dts_r15 (setup +0.022, hold +5.041 before the route); every signal net routed again: global route 8 min 38 s, 3,513,325 um, no overflow; detailed route 9 iterations, 51 min on ten threads, 32.1 GB, 3,210,111 um, 2,036,044 vias, no antenna violation; figures on the extracted new wires; worst slew 670.23 ps; reset bound -57.36 ps"
dts_r16 final,final database and GDS,-153.78,-11520.92,-28.56,,,22536.4,"commit 8ac27df; 144,223 core cells, 10,255 taps; utilization 52.2% without fill; runs/final_units_r16.png"
dts_r16 sign-off,sign-off (stopped before routing and the last groups),-153.78,-9515,-28.56,,,,"commit 8ac27df, signoff 1.6d; setup func SS 364 endpoints, shift SS -64.17 ps; hold FF 162 endpoints; 1,916 slew misses at SS; drc (V1.M2.EN.2 31,295, M3.S.6 3,408, M2.S.6 813, V1.S.3 22) and lvs (21 M2 wires missing from the GDS) failed: the closing stage saved its wires after extraction, without the router's patches; stopped at 23:32 UTC for memory"
dts_r17 closing,closing repairs and full reroute,-153.78,-11520.92,-28.56,0,0,,"commit e0186b1 on the dts_r15 routed database; as dts_r16, with 5_closing.odb written before the extraction, so the router's patches are kept; detailed route 49 min on ten threads, 32.0 GB, 3,210,111 um, 2,036,044 vias"
