run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane_01,db2d66e,dcc_lane,place,-32.1,-1106.3,,,,6475,45973,uncommitted RTL; detailed placement first failed (DPL-0033) on the band blockage and passed once it was released; timing at SS from placement parasitics
lane_01,db2d66e,dcc_lane,cts,-279.9,-335191.0,,,,,,stopped in repair; merged mode timed scan_en and test_mode at 940 ps on 7679 endpoints
lane_02,e1f7303,dcc_lane,synth,,,,,,5731,42295,7782 flops; 125 clock gates; die derived at 290.0 x 62.9 um
lane_02,e1f7303,dcc_lane,place,5.1,0.0,,,,6451,42728,utilization 47.0%; SLVT 0.0%
lane_02,e1f7303,dcc_lane,cts,0.1,,-31.3,,,,,hold repair stopped at 9488 buffers (RSZ-0060); tree latency 511 to 611 ps at SS
lane_03,e1f7303,dcc_lane,place,4.9,0.0,,,,6443,42646,utilization 46.9%; chains kept within clock gate groups
lane_03,e1f7303,dcc_lane,cts,-22.2,-204.5,-0.2,,,7488,49449,4758 hold buffers; 12 clock gates split; utilization 54.6%; SLVT 4.4%
lane_03,e1f7303,dcc_lane,grt,,,,31969,,,,stopped after 82 extra iterations; 10491 cells over capacity across the source pair
top_01,704f18b,dcc_top,place,-458.5,-19008.6,,,,8376,42325,after legalization (pass 6); own registers -123.5 ps; lane pins held to the budget abstract; 133 non-repeater cells in the east column's channels; SLVT 1.9%
lane_04,1cb6cef,dcc_lane,place,-2.9,-3.6,,,,6528,43485,die 261.6 x 69.7 um with a 20.6 um band; utilization 47.6%; SLVT 0.0%
lane_04,1cb6cef,dcc_lane,cts,-4.8,-15.2,4.5,,,7493,48961,3416 hold buffers; clock arrival 431 to 531 ps at SS; utilization 54.6%; SLVT 4.5%
lane_04,1cb6cef,dcc_lane,grt,,,,1779,,,,stopped in the second round; 1617 cells over capacity; 1299 of the overflow over the eastern SRAM
lane_05,1cb6cef,dcc_lane,grt,,,,168,,,,global route only on the run 4 tree; no M6 reserve; 165 cells over capacity after 25 iterations; stopped in the second round
lane_07,f9ee2d5,dcc_lane,grt,,,,64,,,,global route only on the run 4 tree; clock nets without the non-default rule; 18% of M3 and M5 in reserve; 50 iterations; 52 of the overflow on M5 beside the source pair
lane_08,f9ee2d5,dcc_lane,place,0.3,0.0,-6.8,,,6463,42786,source gap 46.6 um sized for the unpack window; utilization 47.1%; SLVT 0.1%
lane_08,f9ee2d5,dcc_lane,cts,-2.1,-4.8,2.0,,,,48660,3940 hold buffers; repair after the tree 444 s against 5384 s in run 4; SLVT 1.1%
lane_08,f9ee2d5,dcc_lane,grt,,,,158,,,,overflow only in the 10.1 um west gap and at the western SRAM's pin edge (111 on M5); none over or beside the eastern SRAM; wirelength 526 mm against 609 mm in run 7
top_02,f9ee2d5,dcc_top,place,-289.9,-119352.3,,,,,40385,703.7 x 351.0 um against the lane views of run lane_04 after its clock tree; worst paths from the shared write-side reset copy (-427.7 ps) and an unbuffered broadcast net to four lanes (-287.1 ps); SLVT and area not read
lane_09,07b70ea,dcc_lane,place,5.1,0.0,-6.5,,,6551,43793,west gap 15.7 um; utilization 47.7%; SLVT 0.0%
lane_09,07b70ea,dcc_lane,cts,-3.2,-9.5,1.9,,,,,4097 hold buffers; 2996 of the 3181 hold-buffer instances at x < 20 um
lane_09,07b70ea,dcc_lane,grt,,,,724,,,,stopped at iteration 15; overflow 724 at iteration 10; horizontal; in the west gap among hold-buffer chains on the in_ nets
top_03,07b70ea,dcc_top,place,-91.0,-560.1,,,,,,twelve reset copies; slew repair after setup repair; -74.1 ps before legalization; failing paths all from the read port's descriptor flag to the east column's take flags and the broadcast clock gates
top_03,07b70ea,dcc_top,cts,-968.2,-108874.8,,,,,,stopped in repair at -484.5 ps; 2277 failing endpoints; the worst at clock gate enables; the tree put the 8 lanes and the 95 clock gates on one macro tree; clocked early by the lanes' 352 ps insertion
lane_10,5183d7a,dcc_lane,cts,-0.8,-0.9,2.9,,,,,run 9 placement; HB delay cells free for hold repair: 1572 hold buffers against 4097
lane_10,5183d7a,dcc_lane,grt,-45.9,-9125.9,,0,,,,no overflow after 10 iterations; repair on the global route estimate stopped after 340 passes at -45.9 ps and is left out
top_04,5183d7a,dcc_top,place,-332.1,-1224.8,,,,,,column copies of the descriptor flags: the read-port paths pass; 12 broadcast bits to the west column detour through the south strip (-332.1 ps)
top_05,0cbd5e9,dcc_top,cts,-453.6,-21505.1,-66.4,,,,,top_03 placement; lanes tapped onto the built tree 352 ps ahead of the register median (-30.0 to +4.7 ps); 80 clock gates split into 310 copies; tree buffers kept out of repair; register median 954 ps; worst at clock gate enables fed from u_ingress.port_first
lane_10,0cbd5e9,dcc_lane,route,,,,0,244,,,detailed route stopped in its 8th pass: violations 22858 after the first pass then 4556; 4023; 521; 284; 255; 248; 244
top_06,dbab51d,dcc_top,place,-41.3,-209.2,,,,9071,43462,GPL_KEEP_OVERFLOW = 0: the placer's buffering stays virtual; no west_data driver outside the west strip; worst path a clock gate enable from u_cdc.config_enable
top_06,dbab51d,dcc_top,cts,-239.6,-37320.9,-96.1,,,,,clock gates split into compact groups of 32; CTS_BUF_DISTANCE = 100; register median 858.0 ps; 10060 hold buffers; neighbouring collect registers clocked 175 ps apart behind wire buffers added to long tree nets after balancing; distance setting dropped
top_07,23aaa03,dcc_top,cts,-240.5,-56296.7,-117.2,,,,,top_06 placement and split without CTS_BUF_DISTANCE: register median 1021.2 ps; 9956 hold buffers; most on scan paths between collect registers of different clock-gate copies; lanes -27.7 to +1.4 ps from the median
top_07,23aaa03,dcc_top,grt,,,,0,,,,no overflow after 21 extra iterations; overflow fell from 11241 to 1577 on 9 scan_in nets running north over the lanes; 0 antenna violations
lane_11,dbab51d,dcc_lane,place,3.6,0.0,-6.4,,,6556,43885,tile regfiles staggered (north x 155.1 um; south x 173.5 um); utilization 47.8%; SLVT 0.0%
lane_11,dbab51d,dcc_lane,cts,-0.9,-1.9,4.3,,,,,650 hold buffers against 1572; leaf clusters of 16 sinks within 20 um; 12 clock gates split into compact groups
lane_11,dbab51d,dcc_lane,grt,-219.8,-54215.1,-83.8,0,,7489,48050,no overflow; 0 antenna violations; M6 guides over the tile regfiles 43 to 92 against 322 and 359; worst path in u_compact read_select to read_data on the global route estimate
lane_11,dbab51d,dcc_lane,route,,,,0,0,,,detailed route converged in 8 passes (23307; 4625; 3500; 191; 19; 9; 9; 0) in 1 h 21 min; 0 antenna violations
lane_11,dbab51d,dcc_lane,final,-228.2,-33130.0,-67.4,,0,7407,47915,whole sign-off at 0.980 ns: setup at SS on 412 endpoints (+60.7 ps at TT); hold at FF on scan paths; IR 5.7%; port skew 60.6 ps; DRC deck and traced LVS pass; utilization 54.6%; SLVT 1.5%
top_07,23aaa03,dcc_top,route,,,,0,,,,detailed route on 6 threads reached 10% of its first pass in 20 minutes (3676 violations) and was stopped; the lane's sign-off run and ECO took the cores
top_08,d9d28a3,dcc_top,cts,-298.6,-35314.3,-69.4,,,,,top_07 placement and tree with the scan chains ordered by clock leaf before repair (673 to 859 leaf runs a chain): 3764 hold buffers against 9956; register median 1021.2 ps
lane_12,e5a6e8f,dcc_lane,place,2.8,0.0,-6.5,,,6558,43891,test_mode net buffered (6 buffers); utilization 47.8%; SLVT 0.0%
lane_12,e5a6e8f,dcc_lane,cts,-0.3,-0.3,4.2,,,,,scan chains ordered by clock leaf: 86 hold buffers against 650 in lane_11
lane_12,e5a6e8f,dcc_lane,grt,-266.5,-41162.8,-52.8,0,,7471,47792,stock global route arguments; worst nets detoured on M2 and M3 with 3 to 5 times their placement wire; route stopped in its second pass
lane_12,e5a6e8f,dcc_lane,grt,-220.4,-48060.8,-54.6,0,,7471,47792,copy of the clock tree database with -critical_nets_percentage 20
lane_12,e5a6e8f,dcc_lane,grt,-63.3,-3160.7,-9.9,0,,7471,47792,copy of the clock tree database with -critical_nets_percentage 20 -resistance_aware; taken for lane_13
top_09,e5a6e8f,dcc_top,place,-38.9,-111.9,3.8,,,,44738,test_mode net buffered; lane views of lane_12 at placement
top_09,e5a6e8f,dcc_top,cts,-19.7,-481.6,-103.7,,,,,lane views of lane_12 after its tree; 523 hold buffers (RSZ-0064: hold not repaired within margin); register median 1084.8 ps
top_09,e5a6e8f,dcc_top,grt,,,,0,,,,no overflow after 23 extra iterations in 24 min on 6 threads; 1472474 um of wire
top_09,e5a6e8f,dcc_top,route,,,,,,,,detailed route stopped in its first pass on DRT-0255: no path to 13 M6 pins of the east column's west edge 0.11 um beside the ends of the channel's M6 straps
top_10,c9f31b6,dcc_top,place,-34.6,-109.2,3.8,,,,44713,M6 straps 4 um clear of every lane's west and east edge; lane views of lane_12 at placement
top_10,c9f31b6,dcc_top,cts,-18.3,-869.9,-112.4,,,,,lane views of lane_12 after its tree; register median 949.1 ps; lanes -25.0 to -2.2 ps from it
top_10,c9f31b6,dcc_top,grt,,,,0,,,,no overflow (-critical_nets_percentage 20 -resistance_aware) in 38 min on 6 threads; 1454978 um of wire
top_10,c9f31b6,dcc_top,route,,,,,,,,detailed route stopped after 13 min on DRT-0255 on the same east_data pins as top_09: the straps held back were not the cause
lane_13,c9f31b6,dcc_lane,grt,-63.3,-3160.7,-9.9,0,,7471,47792,lane_12's clock tree database with -critical_nets_percentage 20 -resistance_aware; 608509 um of wire; 0 antenna violations
lane_13,c9f31b6,dcc_lane,route,,,,0,0,,,detailed route converged in 14 passes (23561; 5048; 4219; 275; 40; 23; 23; 4; 4; 4; 4; 3; 3; 0) in 1 h 40 min; 0 antenna violations
lane_13,6521efc,dcc_lane,eco,0.4,0.0,-8.0,,,,,own extraction at 0.940 ns: -111.5 ps before; 2005 threshold swaps in three rounds (SLVT 5.3%); hold not repaired; routed wires unchanged
lane_13,6521efc,dcc_lane,final,0.2,,-8.0,,,7389,,whole sign-off at 0.980 ns: setup met at every corner; final netlist differs from the RTL on 2 registers and fails 12 of 24 gate-level runs; DRC deck: 10808 V1 enclosure; 1437 M2 and M3 corner-to-corner; 12 V1 corner and 2 M2 spacing misses; 14 M2 shapes missing from the GDS; port skew 54.1 ps; 349 slew misses
lane_14,49892bb,dcc_lane,cts,-2.3,-2.3,4.2,,,,,lane_12's placement; scan reordering no longer moves a functional buffer (equivalence passes on 4_cts.odb); repair_design after reordering: 53 buffers on 19 nets; 23 hold buffers
lane_14,49892bb,dcc_lane,grt,-88.5,-2727.0,-9.9,0,,7477,47841,utilization 54.5%; 607967 um of wire; SLVT 3.7%
lane_14,49892bb,dcc_lane,route,,,,0,0,,,detailed route converged in 17 passes (23752; 5006; 4051; 298; 90; 62; 60; 60; 13; 13; 7; 7; 4; 4; 2; 2; 0) in 1 h 44 min on 8 threads; 0 antenna violations; a first copy was killed by the kernel's out-of-memory killer when a second copy of the stage started beside it
top_11,41eacbb,dcc_top,place,1.2,0.0,,,,,42813,lanes on a 0.192 um step; views of lane_13's final lane
top_11,41eacbb,dcc_top,cts,-184.5,-4485.2,-125.0,,,,,register median 1075.9 ps; 4449 hold buffers (RSZ-0064); read port registers clocked up to 116.5 ps after the mean register arrival; tree 830 to 1149 ps deep at SS
top_11,41eacbb,dcc_top,grt,,,,0,,,,no overflow in 36 min on 6 threads; 1464710 um of wire
top_11,41eacbb,dcc_top,route,,,,,,,,first pass reached 90% with 16968 violations and no DRT-0255 in 1 h 58 min on 6 threads; stopped there to free memory; not routed
lane_14,48af3f4,dcc_lane,eco,3.7,0.0,-6.1,,0,,,own extraction at 0.940 ns: -175.7 ps (TNS -10392.6) before; first pass: 1832 threshold swaps (SLVT 5.7%); slew repair (98 nets: 62 buffers; 33 resized); 22 hold buffers; 117 changed cells and 182 nets routed again in 7 passes (2546; 138; 84; 13; 9; 9; 0) in 33 min on 8 threads; second pass: no failing path; no swap
lane_14,48af3f4,dcc_lane,final,43.7,,-6.1,,0,7407,,whole sign-off at 0.980 ns with no failing item: 22 pass; open: hold -6.1 ps at FF; slew on 52 pins; port skew 58.2 ps; clock slew 79.6 ps at TT; IR 5.69%; gate-level run testmode; power 49.2 mW; utilization 54.6%; SLVT 5.7%; scan shift passes on 4 chains
top_11,41eacbb,dcc_top,route,,,,,26006,,,second attempt on 12 threads: first pass 26006 violations in 2 h 10 min; stopped in the second pass at 20% (25183); collect block filled to 58 to 75% by hold and tree buffers
top_12,9f9055a,dcc_top,cts,-270.0,-3409.7,-42.2,,,,,uncommitted tree settings (those of 075be6c with the clock gates split by region too); top_11's placement; LVT tree; 2585 hold buffers; 15 worst paths from u_cdc.config_enable to clock gate enables in the channel (gates clocked 470 ps before the register)
top_13,075be6c,dcc_top,place,1.9,0.0,,,,,42630,east column's copy of the configuration enable; views of lane_14's final lane
top_13,075be6c,dcc_top,cts,-16.4,-344.8,-14.6,,,,,LVT tree; ungated registers by region; 2773 hold buffers; lanes -87.4 to -13.5 ps from the register median
top_13,1bbd2bb,dcc_top,cts,-17.3,-382.6,-12.8,,,,,tree stage again with the fitted lane taps: lanes -16.8 to +13.1 ps; 2580 hold buffers; insertion 649.0 to 832.0 ps at SS; skew 183.0 ps; SLVT 2.1%
top_13,1bbd2bb,dcc_top,grt,-189.2,-6156.7,-28.4,0,,,,no overflow in 37 min on 3 threads; 1464827 um of wire; timing on the global route estimate read in a session of its own: worst paths from the column copies of the configuration into the lanes' cfg_ pins (128.9 fF on one inverter)
lane_15,1bbd2bb,dcc_lane,eco,3.7,0.0,5.0,,0,,,lane_14's route; first pass as lane_14's; second pass on the extracted wires: 3 slew buffers in 20 nets; 3 hold buffers; 6 nets routed again (153; 3; 1; 0 violations); own estimates at 0.940 ns
lane_15,1bbd2bb,dcc_lane,final,43.7,,3.9,,0,7408,,whole sign-off at 0.980 ns: SIGNOFF OPEN; 23 pass (the first whole run failed only on the stale pending row of slack; which was removed); open: slew on 47 pins; port skew 58.2 ps; clock slew 79.7 ps at TT; IR 5.69%; gate-level run testmode; power 49.2 mW; SLVT 5.7%; utilization 54.6%; scan shift passes; +6.7 ps at 0.943 ns
top_13,c0424bd,dcc_top,grt,,,,,,,,global route with the flow's repair after it; on the tree database in its own folder: repair_design stopped on GRT-0183 (heap underflow in the maze route of core_reset_n[0]) after 29 min 41 s on 4 threads; setting set back
top_14,2acc943,dcc_top,place,0.0,0.0,,,,,,one copy of the source and target configuration per lane (RTL after freeze; reverted); views of lane_14's final lane
top_14,2acc943,dcc_top,cts,-78.9,-707.2,-16.6,,,,,22 hold buffers (RSZ-0064: hold repair stopped on setup-critical read port inputs); insertion 711.5 to 849.6 ps at SS; skew 138.1 ps; lanes -5.0 to +6.2 ps
top_14,2acc943,dcc_top,grt,-608.1,-16326.3,-316.1,0,,,,no overflow in 32 min on 6 threads; 1485074 um; on the global route estimate a reset copy into lane 4's core_rst_n -608.1 ps and the lane copies into cfg_ pins up to -207.2 ps; RTL change reverted
top_15,98288b5,dcc_top,grt,-19.2,-621.5,-31.7,0,,,,top_13's tree database; global route with M8 at no capacity so that M7 over the lanes stays open (M7 resources 2586889 to 4287508); 1439250 um in 16 min 31 s on 14 threads; estimate at 940 ps read in a session of its own on the same settings
top_15,98288b5,dcc_top,route,,,,,17217,,,first detailed route pass at 90% after 1 h 03 min on 14 threads (23.7 GB); stopped before the pass ended
lane_16,37c832b,dcc_lane,place,2.8,0.0,-6.5,,,6558,43891,rebuild of the lane from the checkout on a new machine; placement and tree figures equal to runs lane_12 and lane_14 (utilization 47.8%)
lane_16,37c832b,dcc_lane,cts,-2.3,-2.3,4.2,,,,,53 buffers in 19 nets after scan reordering; 23 hold buffers
lane_16,37c832b,dcc_lane,grt,-67.3,-2755.0,-10.0,0,,7477,47840,609349 um (run lane_14: 607967 um and -88.5 ps)
lane_16,37c832b,dcc_lane,route,,,,0,0,,,12 passes in 46 min on 8 threads; clock pins up to 84.2 ps of slew at SS on its extracted wires (u_decode staging leaf of 16 registers)
lane_16,0a770d5,dcc_lane,eco,,,,,2052,,,ECO trials on this route stopped on DRT-1231 at u_decode/array[181] SE; a second route in the same session ended at 2052 violations; not used further
lane_17,0a770d5,dcc_lane,place,5.1,0.0,-6.9,,,6555,43831,every third M6 strap pair over the source SRAMs; OpenROAD drop estimate 0.91% against 10.07% for lane_16
lane_17,0a770d5,dcc_lane,cts,-0.1,-0.1,5.0,,,,,leaves of at most 10 registers within 15 um; 1527 hold buffers
lane_17,0a770d5,dcc_lane,grt,-127.8,-6074.7,-8.0,0,,7445,47550,606867 um
lane_17,0a770d5,dcc_lane,route,,,,0,0,,,8 passes in 46 min 33 s on 8 threads; 0 antenna violations
lane_17,0a770d5,dcc_lane,eco,2.1,0.0,5.6,,0,,,own extraction at 940 ps: -210.2 ps before; 2100 threshold swaps; 26 buffers chained on 20 nets over the slew limit; first pass retried once after DRT-1231 (net10229 taken up)
lane_17,0a770d5,dcc_lane,final,42.1,,5.6,,0,7377,,whole sign-off at 0.980 ns: SIGNOFF OPEN with 25 pass (IR drop and slew pass); open: port skew 57.0 ps and clock slew 79.9 ps at TT on 35 pins and gate-level run testmode; power 49.1 mW; utilization 54.3%; SLVT 5.7%; scan shift and reset checks pass
lane_17,c7c6f93,dcc_lane,eco_1g06,10.2,,5.6,,0,7377,,1.06 GHz revision: ECO at 933 ps with port budgets at 943 ps (-4.9 ps before; 111 threshold swaps or 0.23% of instances; SLVT 5.8%); whole sign-off at 0.943 ns SIGNOFF OPEN with 27 pass incl. frozen; open: clocks and gate-level run testmode as in the base; power 50.6 mW
top_16,9b77af4,dcc_top,place,-19.3,-264.8,,,,,,cells padded two sites a side in global placement and one in legalization; design slew limit 320 ps; port buffers at their ports; collect bins 42 to 48% against 52 to 62% without padding (-97.2 ps); views of lane_17's final lane
top_16,9b77af4,dcc_top,cts,-50.5,-2559.5,-8.5,,,,53129,1392 hold buffers; insertion 671.4 to 875.3 ps at SS and skew 203.8 ps; lanes -10.1 to +10.2 ps from the register median; worst paths from the central strip's return registers to collect clock gate enables; SLVT 2.7%
top_16,9b77af4,dcc_top,grt,,,,0,,,,no overflow; 1498189 um in 9 min 20 s on 7 threads; 0 antenna violations
top_16,9b77af4,dcc_top,route,,,,,3624,,,detailed route on 14 threads: 23742 violations after pass 0 then 4384 and 3624; killed for memory at the start of pass 3 by a CI run beside it; a second route ended after pass 2 and keeps its database for a route that goes on from it
top_16,a39bf95,dcc_top,route,,,,,859,,,third detailed route in one go from the global route on 14 threads (flow as 9b77af4) with nothing beside it; passes 0 to 2 repeat 23742 4384 3624; then 1096 and 859 after passes 3 and 4 (3 h 28 min); ended unwritten with the session during pass 5
top_16t1,a39bf95,dcc_top,cts,-88.1,-3236.7,-11.2,,,,,tree experiment on a copy of top_16's placement on 1 thread: sink buffer BUFx6f with BUFx24 root; 2050 BUFx24 and 246 BUFx6f; 2198 hold buffers; not routed
top_16t2,a39bf95,dcc_top,cts,-66.0,-3004.8,-3.6,,,,,tree experiment as top_16t1 with buffer list BUFx12f BUFx6f under a BUFx24 root; 2012 BUFx24; 2593 hold buffers; not routed
top_16t3,a39bf95,dcc_top,cts,-55.6,-1872.0,3.4,,,,,tree experiment as top_16t2 with no root buffer given (BUFx12f at every level: 2076 BUFx12f and 221 BUFx6f); 1624 hold buffers; insertion 613.6 to 817.5 ps at SS and skew 203.9 ps; not routed
top_16d,a39bf95,dcc_top,place,-63.3,-2337.5,-93.1,,,,,placement experiment on a copy of top_16's floorplan on 1 thread: PLACE_DENSITY 0.36 for 0.45; densest collect bins 37.6% against 48.1%; -31.4 ps after setup repair before legalization; not carried further
top_16t3,a39bf95,dcc_top,grt,,,,0,,,,global route of the BUFx12f tree experiment on 1 thread: no overflow; 1492729 um against 1498189 um; 395284 pin vias against 398376; detailed route not run
lane_17e1,30fafff,dcc_lane,cts,-1.4,-4.7,4.4,,,,,tree experiment on a copy of lane_17's placement on 1 thread: gates split where the H-tree leaf exceeds 25 um (groups of 8 or more) and early gates delayed; worst clock pin slew 61.0 ps against 94.4 at SS (estimate); port spread 43.2 ps; not routed
lane_17e2,30fafff,dcc_lane,cts,-1.6,-3.4,3.8,,,,,as lane_17e1 with groups of 4 or more and the delay step before the constraints are read again; slew 47.5 ps; no port register over 49 ps from the mean; the probe reads hold -14.3 ps where the stage reads +3.8 (unexplained); not routed
lane_17e3,30fafff,dcc_lane,cts,-8.3,-13.5,4.1,,,,,as lane_17e2 with a legalization right after the delay buffers; same tree; not routed
top_16,30fafff,dcc_top,route,,,,,725,,,fourth route from the global route on 14 threads ended after six passes by setting (3 h 45 min); 670 violations in one 20 um bin of the collect block; 0 antenna violations
top_16,30fafff,dcc_top,signoff,-38.7,-1146,-38.2,,725,11008,,final stage without the ECO; SIGNOFF FAIL with 7 groups passing; lanes' supply not connected to the top's grid and 2454 tree buffers without supply nets (fixed in the flow since); hold -35.8 ps at FF; flat timing setup -119.1 ps and boundary hold -26.8 ps at SS
top_17,f7521aa,dcc_top,floorplan,,,,,,,,top built again from synthesis on lane_17's views with the new grid: lane grid of M6 to M7 vias under the top's full-height M7 straps; check_power_grid connects VDD and VSS
top_17,f7521aa,dcc_top,place,-19.3,-264.8,,,,,,placement on 8 threads repeats run top_16's slack and TNS after legalization exactly
top_17,6c4988d,dcc_top,cts,-55.6,-1872.0,3.4,,,,,BUFx12f tree with BUFx6f sinks in the flow; tree buffers connected to the supplies before they are fixed; figures equal those of experiment top_16t3; 1625 hold buffers; lanes -12.9 to +5.9 ps from the register median
top_17,6c4988d,dcc_top,grt,,,,0,,,,no overflow; 1492747 um in 9 min 42 s on 8 threads; detailed route not started
top_17,6c4988d,dcc_top,route,,,,,699,,,six passes on 14 threads in 4 h 4 min (24680 4600 3381 1050 729 699); 653 in the collect block bin x 660-680 y 100-120 um beside 41 clock gate copies and 157 BUFx12f; 0 antenna violations
top_17,6c4988d,dcc_top,signoff,-22.0,-408,-36.5,,699,10542,52865,final stage without the ECO; SIGNOFF FAIL with 18 groups passing (grid and macros fail only on their stale pending rows); hold -26.7 ps at FF; port skew 109.3 ps; drop 3.37% VDD and 3.60% VSS; 64 DRC markers and 31 shorts all in the collect bin; flat timing between registers -22.0 ps setup and -36.5 ps hold at SS; -59.0 ps at 943 ps; area and cells are standard cells without taps and fill
top_16e1,798bfe2,dcc_top,eco probe,-95.0,-25189.1,-9.5,,,,,one-thread probe of the ECO's repair (flow/common/eco.tcl up to its detailed route) on run top_16's routed top at 940 ps; 642 threshold swaps took setup from -101.6 ps; hold repair reached +5.0 ps on its own estimate and -9.5 ps with the old SPEF read again; 5 scan enable nets over the slew limit after chaining; no route and no database written
lane_18,2930ad5,dcc_lane,place,3.9,0.0,,,,,,lane rebuilt from the checkout on a new machine with the flow of lane_17 unchanged; lane_17 read 5.1 ps
lane_18,2930ad5,dcc_lane,cts,-0.1,-0.1,5.0,,,,,as lane_17
lane_18,2930ad5,dcc_lane,grt,,,,0,,,,608105 um (lane_17: 606867 um)
lane_18,2930ad5,dcc_lane,route,,,,0,0,,,10 passes in 1 h 20 min on 8 threads (24140 4781 3946 320 42 40 23 1 1 0); lane_17 took 8 passes in 46 min
lane_18,2930ad5,dcc_lane,eco,-11.6,-15.6,3.6,,0,,,own extraction at 940 ps: -170.3 ps before; 2120 threshold swaps; 33 buffers chained on 26 nets; 20 hold buffers; first pass tried three times after DRT-1231 (two nets taken up); final stage and views written; sign-off not run
top_18e1,2930ad5,dcc_top,cts,-143.5,-33670.1,-0.9,,,,,trial tree on a trial placement against views of lane_18's placement and tree stage: clock leaves of 8 registers (ICGx2) without span limit or delay chain; lanes -10.9 to +148.8 ps from the register median; 739 hold buffers; runs/top_18_clock_leaves.rst
top_18e2,2930ad5,dcc_top,cts,,,,,,,,as e1 with leaves within 15 um: 4054 gate copies; repair did not settle (-125 to -181 ps at gate copies' enables); stopped
top_18e3,2930ad5,dcc_top,cts,-99.6,-1210.2,-4.9,,,,,leaves of 16 registers within 40 um (ICGx4) and a 13-stage BUFx12f chain ahead of the tree; lanes -40.9 to +37.6 ps; 2023 hold buffers; global route no overflow 1471798 um
top_18e4,2930ad5,dcc_top,cts,-135.3,-58568.9,-149.4,,,,,as e3 with leaves of 8 within 25 um (ICGx2); 3405 hold buffers
top_18e5,c9d2382,dcc_top,cts,-95.0,-1413.1,-0.9,,,,,as e3 with lane taps 15 ps early and measured pad buffers; lanes -8.5 to +29.4 ps; 1821 hold buffers
top_18e6,2a4bec1,dcc_top,cts,-80.2,-1270.3,-0.9,0,,,,as e5 with a sink buffer for 9 leaf cells on upper tree levels; 1815 hold buffers; global route no overflow 1471159 um
top_18,2a4bec1,dcc_top,place,0.0,0.0,,,,,,top built from synthesis on lane_18's final views with the clock leaf flow; 23 logic cells moved out of the channel keep-outs after global placement
top_18,2a4bec1,dcc_top,cts,-133.8,-1028.5,-43.2,,,,,first tree stage: 1107 gate copies and 144 leaf buffers; 12 chain stages; lanes -5.4 to +13.0 ps; worst hold on read port paths (rd_data[216] into u_ingress.port_data[216] -45.4 ps) whose reference pin arrives at 478.1 ps; hold repair stopped after 60 buffers
top_18,713a615,dcc_top,cts,-132.4,-1103.7,-43.8,,,,,stage run again with the constraints read after the chain: unchanged (61 hold buffers; worst hold -44.9 ps on the read port paths); cause not read; global route started and not finished
top_18,713a615,dcc_top,grt,,,,0,,,,no overflow; 1475756 um in 15 min on 14 threads (run top_17: 1492747 um); detailed route not started
top_19e1,73fd7c6,dcc_top,cts,-112.8,-3051.5,-30.8,,,,,trial on lane_19 place and tree views with the changed RTL; fresh session reads hold -226.0 ps (lanes out_data into u_collect.return_data at FF) and 1152 SE pins over the slew limit; reference pin at the register mean (954.4 against median 970.4 ps at SS)
top_19e2,99c31a2,dcc_top,cts,-110.4,-9239.1,-32.0,,,,,as e1 with test_mode repaired after the tree and tree buffers 60 um apart (command line only); 0 SE pins over; fresh session hold -192.1 ps; spread q05-q95 774 to 1036 ps at SS unchanged
lane_19,bc06f3e,dcc_lane,place,3.9,0.0,,,,,,lane rebuilt from the checkout on a new machine with the flow of lane_18 and shift mode leaving scan_en free (the flow's merged mode is unchanged); figures as lane_18
lane_19,bc06f3e,dcc_lane,cts,-0.1,-0.1,5.0,,,,,as lane_18
lane_19,bc06f3e,dcc_lane,grt,-109.4,,,0,,,,608105 um as lane_18
lane_19,bc06f3e,dcc_lane,route,,,,0,0,,,10 passes in 49 min 38 s on 8 threads (24140 4781 3946 320 42 40 23 1 1 0); 0 antenna violations
lane_19,bc06f3e,dcc_lane,eco,-11.6,,3.6,,0,,,own extraction at 940 ps: -170.3 ps before; 2120 threshold swaps; 33 buffers chained on 26 nets; first pass tried three times after DRT-1231; as lane_18
lane_19,bc06f3e,dcc_lane,final,28.4,,3.9,,0,7379,,whole sign-off at 0.980 ns SIGNOFF OPEN with 25 pass: setup and hold met at SS TT and FF (slack 36 of 36); power 49.1 mW; open: port skew 58.8 ps at SS and clock slew 88.0 ps at TT on 73 pins and gate-level run testmode; utilization 54.4%; SLVT 5.8%; skew 106.4 ps at SS; scan shift and reset checks pass; 943 ps on sign-off's SS wires -8.6 ps (1 endpoint)
lane_19,bc06f3e,dcc_lane,eco_1g06,10.1,,5.2,,0,7380,,1.06 GHz revision: ECO at 933 ps with port budgets at 943 ps (-18.6 ps before; 140 threshold swaps; 145 instances or 0.30% changed; SLVT 5.9%); whole sign-off at 0.943 ns SIGNOFF OPEN with 27 pass incl. frozen; open: clocks and gate-level run testmode as in the base; power 50.6 mW
top_19,5fb8b5b,dcc_top,place,-31.4,-402.6,,,,,,top built from synthesis on lane_19's final views with the flow of the trials (test_mode repair after the tree); 19 min 37 s on 8 threads; setup repair from -486.0 ps left 25 endpoints (u_packer.merge_data[435])
top_19,5fb8b5b,dcc_top,cts,-86.2,-856.7,-14.7,,,,,10 min 51 s on 8 threads; 1046 gate copies and 139 leaf buffers; 7 sink buffers; 13 chain stages; 15 pads; lanes -8.6 to +27.2 ps from the register median (816.3 ps); 900 hold buffers (u_ingress.port_data[255] -14.0 ps left); 4 setup endpoints left (u_ingress.port_first)
top_19,5fb8b5b,dcc_top,grt,-40.7,-467.8,-36.2,0,,,,no overflow; 1476228 um in 8 min 9 s on 8 threads; 0 antenna violations; probe on the global route estimate: worst setup u_packer.merge_data[438] and worst hold lanes[3].u_lane/scan_in[2] at 940 ps
top_19,5fb8b5b,dcc_top,route,,,,,21,,,six passes on 14 threads in 44 min 35 s (14943 1702 892 50 27 21); every one left at a lane input pin on a lane's west edge where a via stack reaches into the lane abstract's M5 and M6 obstruction; peak 27.6 GB
top_19,5fb8b5b,dcc_top,eco,-38.4,-310.0,-28.1,,15,,,two passes on its own extraction at 940 ps: -69.0 ps and hold -55.8 ps before; 637 then 56 threshold swaps; 61 buffers chained on 8 slew nets; first pass routed on its second try after DRT-1231; hold left at lanes[7].u_lane/in_first (RSZ-0064)
top_19,5fb8b5b,dcc_top,signoff,1.9,,-28.1,,15,10321,30996,whole sign-off with --record at 0.980 ns SIGNOFF FAIL with 20 groups passing: setup met at SS TT FF in func; hold -13.9 ps TT and -28.1 ps FF at lanes[7].u_lane/in_first; shift setup -78.6 ps scan_en to lanes[0].u_lane/scan_en; port skew 160.9 ps; clock slew 103.8 ps at TT on 3639 pins below ICGx4 leaf gates; drop 3.37% and 3.60%; 15 router violations and 5 shorts at lane pins; DRC deck clean on 512 windows; scan_out[32] without port buffer; power 424 mW
top_19,5fb8b5b,dcc_top,flat,-12.9,-12.9,-60.0,,,,,flat timing on both levels' sign-off SPEF: between registers -12.9 ps setup and -58.7 ps hold at SS and -60.0 ps hold at FF on 179 endpoints all from u_ingress into the lanes' u_src_buffer; lane register medians 849 to 905 ps against the top's 735.4 ps at SS; shift mode fails as before
lane_20,89ae6b3,dcc_lane,place,3.9,0.0,,,,,,lane rebuilt from an empty build folder on a new machine (lane flow of lane_19); figures as lane_19
lane_20,89ae6b3,dcc_lane,cts,-0.1,-0.1,5.0,,,,,as lane_19; scan restitch removed 10 12 6 and 2 idle link buffers
lane_20,89ae6b3,dcc_lane,route,,,,0,0,,,10 passes on 8 threads (24140 4781 3946 320 42 40 23 1 1 0) as lane_19
lane_20,89ae6b3,dcc_lane,eco,-11.6,-15.6,3.6,,0,,,as lane_19: 2120 threshold swaps; 33 buffers chained on 26 nets; first pass on its third try after DRT-1231
lane_20,89ae6b3,dcc_lane,final,28.4,,3.9,,0,7379,,signoff run as make lane-checks runs it: SIGNOFF OPEN with 26 pass; record check passes against lane_19; worst slew at SS 319.86 ps (place8290/A) with 18 pins within 10 ps
top_20,89ae6b3,dcc_top,place,-31.4,-402.6,,,,,,top rebuilt on lane_20's views with the flow of top_19 on 8 threads; figures as top_19; a placement on 4 threads wrote the same 3_place.odb byte for byte
top_20,89ae6b3,dcc_top,cts,-86.2,-856.7,-14.7,,,,,as top_19 (900 hold buffers; register median 816.3 ps; lanes -8.6 to +27.2 ps); the stage run again from the same placement removed 8 idle link buffers on chain 33 against 7 and wrote another database
top_20,89ae6b3,dcc_top,grt,,,,0,,,,1476164 um (top_19 1476228 um); run again on the same tree database: the same 5_1_grt.odb byte for byte
top_20,89ae6b3,dcc_top,route,,,,,,,,first pass 14237 violations on 14 threads (top_19 14943); stopped in the second pass since the layout had parted from top_19's at the tree stage
top_20f,d43ae2e,dcc_top,cts,-86.2,-856.7,-14.7,,,,,tree stage with the scan restitch mended run twice from top_20's placement in two build folders on 6 threads each: the same 4_cts.odb byte for byte; 30 idle link buffers removed on chain 33
lane_20f,d43ae2e,dcc_lane,cts,-0.1,-0.1,5.0,,,,,tree stage with the scan restitch mended run twice from lane_20's placement in two build folders on 8 threads each: the same 4_cts.odb byte for byte but not lane_20's; 13 idle link buffers removed on chain 1 against 12; 1527 hold buffers as lane_20
lane_21,a5277a7,dcc_lane,cts,-0.1,-0.1,5.0,,,,,placement of lane_20 (its stage inputs unchanged); scan restitch by name removed 10 13 6 and 2 idle link buffers; 1527 hold buffers
lane_21,a5277a7,dcc_lane,grt,-127.8,-6074.7,-8.0,0,,7445,47550,606867 um; utilization 54.2%
lane_21,a5277a7,dcc_lane,route,,,,0,0,,,9 passes in 55 min 49 s on 8 threads (23528 4583 3979 289 24 24 2 2 0); 0 antenna violations
lane_21,a5277a7,dcc_lane,eco,0.9,0.0,5.2,,0,,,own extraction at 940 ps: -222.6 ps before; 2025 threshold swaps and 1 upsized cell; slew target 304 ps: 30 buffers chained on 23 nets in the first pass and 5 on 5 in the second; first pass routed on its first try
lane_21,a5277a7,dcc_lane,final,40.9,,5.2,,0,7377,,signoff run with --record -j 6: SIGNOFF OPEN with 25 pass (record written not judged); worst slew at SS 303.95 ps with none over 304 ps; open: port skew 57.9 ps and clock slew 80.8 ps at TT on 45 pins and gate-level run testmode; utilization 54.3%; 943 ps on sign-off's SS wires +3.9 ps
top_21,a5277a7,dcc_top,place,0.3,0.0,,,,,,top built from synthesis on lane_21's final views (flow of top_19 with the mended restitch and the ECO's 304 ps slew target); place stages 27 min on 8 threads
top_21,a5277a7,dcc_top,cts,-93.3,-1185.1,-44.2,,,,,13 min 9 s on 8 threads; 1018 gate copies and 144 leaf buffers; 14 chain stages; 21 pads; lanes -7.7 to +8.3 ps from the register median (831.8 ps); 2706 hold buffers; 33 idle link buffers removed on chain 33
top_21,a5277a7,dcc_top,grt,-28.9,-468.4,-51.2,0,,,,no overflow; 1476412 um; probe on the global route estimate: worst setup u_packer.wr_data[249]; worst hold lanes[6].u_lane/scan_in[3]; u_ingress.port_first +19.7 ps at 940 ps
top_21,a5277a7,dcc_top,route,,,,,22,,,six passes on 14 threads in 50 min 13 s (15731 1709 985 76 22 22); every one at a lane pin on a lane's west edge or beside it; 0 antenna violations; peak 28.6 GB
top_21,a5277a7,dcc_top,eco,-64.8,-2571.2,-34.3,,16,,,two passes on its own extraction at 940 ps: -60.6 ps and hold -109.4 ps before; 554 then 88 threshold swaps; 55 buffers chained on 10 slew nets; 40 hold buffers; first pass -43.7 ps after its route and the second -64.8 ps; hold left at u_ingress.port_data[454] (RSZ-0064); both passes routed on their first try
top_21,a5277a7,dcc_top,signoff,-24.8,,-32.1,,16,10354,,whole sign-off with --record -j 14 at 0.980 ns SIGNOFF FAIL with 21 groups passing: setup -24.8 ps at SS in func (29 endpoints in u_packer); hold into lanes[7].u_lane/in_take -2.8 SS -23.2 TT -32.1 ps FF; shift setup -95.6 ps; port skew 165.9 ps; clock slew 89.0 ps at TT; 16 router markers and 3 GDS shorts at lane pins; DRC deck passes; channel check fails on _35720_; 943 ps on sign-off SS wires -64.6 ps
