run,commit,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
01_first_outline,63f380d,2026-12-20,place,-3.563,-61.92,-0.76,0.222,,1315335,82.5,first outline 1950x2930 on RTL 94e54f6; overflow is the placer's estimate of overflowed tiles; ideal clocks
02_outline_from_area,3ee76d1,2026-12-20,place,-1.229,-16.68,-0.76,0.178,,1314230,57.3,outline from 1215000 um2 planned at 53%; die 2189.76x2930; RTL working tree with 57046 cells; ideal clocks
03_route_probe,733164a,2026-12-20,global_route,,,,22709,,1254474,54.7,probe outside the flow; overflow is the router's total after 3 extra iterations with Metal2 0.65 / Metal3 0.5 / 0.15 derating; 6759 without derating; clocks unbuffered
04_freeze_place,334b28f,2026-12-20,place,-0.608,-5.95,-0.316,,,1318461,52.9,"RTL freeze 3883835; outline 2071.20x3099.60 at 53% and 1.5:1; clean clone, 4 threads, 13 min; ideal clocks"
05_scan_chains,fa7089f,2026-12-20,scan,,,,,,1254844,55.5,16 chains of 719-720 flops by Hilbert order per domain; 3 lockup latches; 212478 um flop to flop; outline of run 02
06_clock_trees,fa7089f,2026-12-20,cts,-0.518,-12.29,,,,1347907,59.6,func mode before repair; clk mean 4.19 ns slow 1.98 fast; macro lead 2.04/0.77 ns minimum; 93407 um2 of clock cells; macro pin slew up to 0.80 ns (fixed by leaf buffers)
07_repair_by_mode,fa7089f,2026-12-20,repair,0.048,0.00,0.050,,,1387281,61.4,flow then capture shift func; hold cells 29197 um2 (2.1%); capture/shift setup -1.483 on preset_n to apb_pready (constraint)
08_back_end_at_freeze,60aee67,2026-12-20,repair,0.065,0.00,0.050,,,1383720,61.2,frozen RTL 3883835 on the 1.5:1 outline; 715-716 flop chains; clk mean 4.07/1.91 ns; macro lead 1.91/0.82 ns minimum; hold cells 2825 um2 (0.2%)
08_back_end_at_freeze,694433d,2026-12-20,global_route,,,,2587,,1383720,61.2,no layer derated; 50 extra passes; overflow in the channel mouths at the west edge of the macros; stage stopped
09_channel_capacity_A,6e9654c,2026-12-21,global_route,-7.421,-1433.24,-1.956,17,,1371621,60.6,pair channels 160 um; south 100 um; SRAM Metal5 3 um every 40 um; overflow after 50 passes; timing on the global routes (after repair at the placement estimate +0.052 setup and +0.050 hold); detours between channel rows
09_channel_capacity_B,788b955,2026-12-21,repair,-0.135,-0.50,0.050,,,1383709,61.1,settings not committed: as A with a 60 um band at 25% density west of the macros; 50 passes not awaited
09_channel_capacity_C,6e443ec,2026-12-21,global_route,-0.778,-5.43,0.051,57,,1375776,60.8,pair channels 175 um with the band; overflow after 50 passes
10_column_channel_E0,fc291dd,2026-12-21,global_route,0.124,0.00,0.051,,,1382556,61.1,frozen RTL; pair channels 175 um; column channel 100 um; WNS and hold after repair at the placement estimate; 397 overflow after a five-pass probe; full stage stopped at the 25th extra pass
10_column_channel_E1,ed13d33,2026-12-21,global_route,-0.199,-0.30,0.036,0,,1404930,62.1,E0 with the BIST words sent as kind and index; no overflow after six extra passes; timing after repair on the global routes; taken to detailed routing
11_detailed_route,949d485,2026-12-21,detail_route,,,,0,64676,1404930,62.1,"run 10 E1 database; no layer derated in global route; 98692 violations after the first pass, 68599 after the second and 64676 after the third; stopped"
11_detailed_route_E3,193d17a,2026-12-21,global_route,-0.132,-0.13,-0.161,0,,1406619,62.2,run 10 E1 repaired database; Metal2 derated 0.3 and Metal3 0.15; no overflow after six extra passes; timing after repair on the global routes; on to detailed routing
11_detailed_route_E3,193d17a,2026-12-21,detail_route,,,,0,38904,1406619,62.2,E3 global route (Metal2 0.3 and Metal3 0.15 derated); 68633 violations after the first detailed pass (23 min) and 38904 after the second (14 min); third pass not finished
11_detailed_route_E3,193d17a,2026-12-21,detail_route,,,,0,38521,1406619,62.2,E3 third detailed pass 38521 violations in 19 min (1% fewer than the second); stopped as not converging
12_grid_vias_F,59cb855,2026-12-21,place,-0.687,,,,,1332125,52.8,outline 2079.84x3114.72 from 1243393 um2 at 53%; rail crossings with four via columns; VSS strap on the strip's row ends; starting utilization 52.82%; ideal clocks
12_grid_vias_F,59cb855,2026-12-21,repair,0.033,0.00,0.051,,,1394419,60.1,after repair by mode at the placement estimate; macro lead 1.902 ns slow and 0.814 ns fast
12_grid_vias_F,59cb855,2026-12-21,global_route,0.040,0.00,-0.016,0,,1397349,60.2,Metal2 0.3 and Metal3 0.15 derated; 497082 Metal2 resources against 344523 in run 11; no overflow after two extra passes; timing after repair on the global routes
12_grid_vias_F,59cb855,2026-12-21,detail_route,,,,0,3758,1397349,60.2,F detailed routing 8 threads: 50782 after the first pass and 25120 after the second; 2338 after 17 passes (Metal4 and Metal5 shorts against the macros' supply); 3758 after 19; stopped; no database
12_grid_vias_G,5206dcf,2026-12-21,global_route,0.040,0.00,-0.016,0,,1397349,60.2,F with Metal4 blocked for signals over the macros; global routing figures identical to F
12_grid_vias_G,5206dcf,2026-12-21,detail_route,,,,0,1792,1397349,60.2,G detailed routing 14 threads: 49264 after the first pass; 1792 after 12 passes (TopMetal1 and Metal5 markers over the stacked macro pairs); stopped; no database
12_grid_vias_H,f364e84,2026-12-21,global_route,-0.161,-0.23,-0.029,0,,1398271,60.3,G with TopMetal1 derated 0.5 and Metal5 0.15 in global routing; no overflow after five extra passes; TopMetal1 guides over the stacked pairs 207844 um2 against 743671
12_grid_vias_H,f364e84,2026-12-21,detail_route,,,,0,52743,1398271,60.3,H detailed routing 14 threads: 52743 after the first pass (G 49264); later passes not run at the stop
13_route_to_gds_H,f364e84,2026-12-21,detail_route,,,,0,180,1398271,60.3,run 12 H database; 14 threads; passes 0 to 12 in 58 min: 52743 24934 22873 1303 411 then 180 after pass 12; 121 TopMetal1 spacing markers between neighbouring tracks
13_route_to_gds_H,b579283,2026-12-21,finish,,,,,295,,,two antenna rounds: 332 and 20 diodes; 3 antenna nets and 295 routing violations left; 38 min
13_route_to_gds_H,92ee863,2026-12-21,eco,0.013,,0.031,,120,,,ECO at nominal extraction: routed func -0.977 ns before repair; 23 resizes and 33 pin swaps; 40 hold buffers; capture 13 hold buffers; 120 routing violations left; GDS streamed
13_route_to_gds_S,c8e642f,2026-12-21,signoff,-1.650,,-0.204,,,,,signoff on H's finishing-stage layout: fails antenna 3 nets; electrical 84 slew and 77 capacitance at slow; slack func setup -1.650 and shift/capture hold -0.204; clocks tck slew 225.87 ps at typical; lvs 5 shorts; routing 23 shorts; drc unfinished when the machine was replaced
13_route_to_gds_H2,c8e642f,2026-12-21,eco,-0.288,-0.30,0.031,,,,,H's finishing-stage layout with the ECO at sign-off's RC corners: -1.650 ns before repair; 87 buffers from repair_design; detailed routing lost with the machine
13_route_to_gds_I,745b88e,2026-12-21,global_route,-0.644,-6.39,-0.193,0,,,,TopMetal1 tracks at 3.28 um; after repair on the global routes; detailed routing lost with the machine
14_rebuild,832e84f,2026-12-21,place,-0.800,,,,,1333330,57.5,rebuilt from synthesis after the machine was replaced; TopMetal1 tracks at 3.28 um; ideal clocks; nominal wire figures
14_rebuild,f995bf1,2026-12-21,repair,0.050,0.00,0.050,,,1397816,60.2,estimates at sign-off's RC corners; clock leaves pulled to their registers; after repair by mode at the placement estimate
14_rebuild,f995bf1,2026-12-21,global_route,-0.686,-2.95,0.049,0,,1406084,60.6,no overflow; timing after repair on the global routes; 8 endpoints miss setup
14_rebuild,f995bf1,2026-12-21,detail_route,,,,0,0,1406084,60.6,14 threads; 0 violations after pass 8 in 37 min
14_rebuild,f995bf1,2026-12-21,finish,,,,,0,,,three antenna rounds (279 5 1 diodes); 1 antenna net left; 20 min
14_rebuild_A,21d1cfc,2026-12-21,eco,-0.122,-0.10,0.030,,0,1408778,60.7,func then capture then shift; routed func -0.925 ns before repair at sign-off's corners; 0 routing violations and no antenna net; 48 min
14_rebuild_A,21d1cfc,2026-12-21,signoff,-0.911,-29.13,0.036,,0,1408834,,signoff run --record on the final layout: 26 pass; open slack (func and bist setup -0.911 ns on 83 endpoints) and electrical (20 slew and 78 capacitance pins at slow; clkbuf_0_pclk fanout 32); rtl failed only on a leftover pending row
14_rebuild_B,0809e3d,2026-12-21,eco,-0.115,-0.10,0.033,,0,1408972,60.7,side build from the same finishing-stage layout; capture then shift then func; pclk root split into four; routed func -1.139 ns before its repair; 0 routing violations; 36 min
14_rebuild_B,0809e3d,2026-12-21,signoff,-0.613,-1.32,0.036,,0,1408972,,signoff run --record: SIGNOFF OPEN; 27 pass; open slack (func and bist setup -0.613 ns on 16 endpoints) and electrical (16 slew and 76 capacitance pins at slow); drc 0 markers
15_closure,c1511cd,2026-12-22,place,0.171,,-0.317,,,1271250,54.8,clock gates (195) and the RTL setup fixes; ideal clocks; hold before repair; placed_func_wns met
15_closure,e5e1f89,2026-12-22,repair,0.104,0.00,0.050,,,1415981,61.0,tree stage after repair by mode; hold cells 0.8%; test-mode rounds left func setup unchanged
15a_closure,c1511cd,2026-12-22,global_route,,,,7,,,,broadcast column trunks met at the u_ring_mem_2/3 channel mouth (x 475 um); 30 min of router time; stopped
15b_closure,e5e1f89,2026-12-22,global_route,,,,25,,,,trunks taken out; overflow on Metal3 and Metal5 in the same column of routing cells; 36 min; stopped
15c_closure,02457d9,2026-12-22,global_route,-4.110,-1480.35,-2.479,0,,1415981,61.0,Metal3 and Metal5 derated 10%; before repair; register tree trunk detours to the logic strip
15d_closure,5a6d934,2026-12-22,global_route,-3.125,-551.20,-1.629,0,,1415981,61.0,clock nets on Metal4 to TopMetal1; before repair; trunk detour kept; run stopped
15e_closure,2640a8d,2026-12-22,global_route,-0.109,-0.18,-0.036,0,,1422533,61.3,clock nets routed first and held while the signals route; after repair on the routes (before: -2.514 and -0.042); run by hand on run 15's tree-stage database
15e_closure,2640a8d,2026-12-22,detail_route,-2.909,-19.28,-0.127,,7,1422533,61.3,run by hand at 14 threads; 20 passes in 57 min; timing from the extracted routes at sign-off's RC corners before any ECO; 795 pins over slew and 397 over capacitance at slow
15e_closure,2640a8d,2026-12-22,finish,,,,,86,,,run by hand at 10 threads; 253 antenna nets and 546 diodes; first routing round at 86 violations after eight passes when stopped
15f_closure,1d0059a,2026-12-22,global_route,-0.371,-0.61,-0.037,0,,1422827,61.3,signal pass with the clocks' tracks held (one-wire obstruction along each clock guide on Metal4 and above); after repair (before: -2.231 and -0.042); run by hand on run 15e's tree-stage database (RTL before 1d0059a); worst u_keypoint.u_grad_ring.smp_data as on 15e's routed layout
16a_closure,c139ee0,2026-12-22,place,-0.336,,,,,1008160,55.0,clean clone from synthesis; 56805 cells without buffers and ties; 11952 flops; 195 clock gates; worst u_datapath.u_hfilter.part_q[78]; ideal clocks; the start at 1d0059a was stopped here at -0.626 ns (select_word)
16a_closure,c139ee0,2026-12-22,repair,0.056,0.00,0.050,,,,,tree stage after repair; clk 4.077 ns mean at slow (3.670 to 4.611); macro lead 1.708/0.692 ns; 4098 clock cells (116646 um2); hold cells 0.8%
16a_closure,c139ee0,2026-12-22,global_route,-0.430,,,0,,,,after repair on the routes (before -1.094); worst u_datapath.u_vfilter.high_q[7]
16a_closure,c139ee0,2026-12-22,detail_route,-0.489,-6.66,-0.116,,0,,,9 passes in 29 min at 14 threads; timing from the extracted routes at sign-off's RC corners before the finishing stage; worst u_dog_mem_3 din behind u_bist.bist_active; 14 pins over slew and 142 over capacitance at slow
16a_closure,c139ee0,2026-12-22,finish,,,,,78,,,192 antenna nets and 368 diodes; first routing round left 78 Metal5 and TopMetal1 shorts over u_grad_mem_1/2; second round 125 to 147; stopped
16b_closure,5780791,2026-12-22,global_route,-0.372,,-0.014,0,,,,16a's clone pulled to 5780791 and resumed; TopMetal1 0.5; 9932 clock guide tracks held; after repair (before -1.120); 253 diodes and 6 jumpers
16b_closure,5780791,2026-12-22,detail_route,,,,,0,,,10 passes in 34 min at 14 threads
16b_closure,5780791,2026-12-22,finish,,,,,0,,,172 antenna nets and 379 diodes; clean after the first round; rounds 2 and 3 one diode each; no antenna violation
16b_closure,5780791,2026-12-22,eco,,,,,0,,,capture round only: 51 hold buffers; routed clean; session ended in the shift round; build folder lost with the machine; no final layout
17_closure,5780791,2026-12-22,repair,0.056,0.00,0.050,,,1425233,61.4,clean clone from synthesis; same figures as run 16 up to here
17_closure,5780791,2026-12-22,global_route,-0.372,-0.80,-0.014,0,,1431088,61.7,after repair (before -1.120)
17_closure,5780791,2026-12-22,detail_route,,,,,0,,,10 passes in 77 min at 14 threads beside a CI rehearsal
17_closure,5780791,2026-12-22,finish,,,,,0,,,0 antenna violations after 3 rounds
17_closure,5780791,2026-12-22,eco,-0.680,-10.93,0.030,,0,1434822,61.8,"func round before its repair (routed extraction); after repair not read; 28 drivers sized; 0 slew and capacitance misses after sizing; 499 nets rerouted; sign-off: SIGNOFF FAIL, 24 checks PASS; crossings, clocks and record FAIL; slack and electrical OPEN"
18_failing_items,1045481,2026-12-22,place,-0.336,,,,,,,placed func setup at slow with ideal clocks (place_setup.rpt); worst u_datapath.u_hfilter.part_q
18_failing_items,1045481,2026-12-22,cts,0.056,0.00,0.050,,,1425233,61.4,same as run 17 at every stage
18_failing_items,1045481,2026-12-22,global_route,-0.372,-0.80,-0.014,0,,1431088,61.7,after repair (before -1.120); 35 of 91 failing endpoints before repair on u_hfilter.part_q
18_failing_items,1045481,2026-12-22,detail_route,-0.671,-11.28,-0.116,,0,,,sign-off slack and hold (signoff run --only) before the ECO; worst u_bist.bist_active to u_dog_mem_3/din_q[35]; 142 capacitance and 51 slew misses at slow; clk port skew 0.570 ns at slow
18_failing_items,1045481,2026-12-22,eco,,,,,,,,stopped in the func round's routing to free the cores; no final layout
19_hfilter_stage,278e964,2026-12-22,place,0.372,,,,,,51.2,placed func setup at slow with ideal clocks; worst now SRAM read data registers; 56242 cells without buffers and ties and 12187 flops at synthesis
19_hfilter_stage,278e964,2026-12-22,cts,0.089,0.00,0.050,,,1437052,61.9,after the tree stage's last repair; macro lead 1.789 / 0.725 ns
19_hfilter_stage,278e964,2026-12-22,global_route,-0.182,-0.18,0.022,0,,1440470,62.1,after repair (before -0.841 / TNS -6.55); one endpoint left: u_vfilter.high_q[9]; not routed in detail
20_rebuild,4bc2e88,2026-12-22,place,0.266,,,,,1292582,55.7,placed func setup at slow with ideal clocks; 56311 cells without buffers and ties and 12201 flops at synthesis
20_rebuild,4bc2e88,2026-12-22,cts,0.055,0.00,0.050,,,1441635,62.1,after the tree stage's last repair; macro lead 1.708 / 0.693 ns
20_rebuild,4bc2e88,2026-12-23,global_route,-0.009,-0.01,-0.211,0,,1445649,62.3,after repair (before -0.709 / TNS -5.05); u_extremum.asymmetry[27]; clk port registers up to +0.805 ns on the global routes
20_rebuild,4bc2e88,2026-12-23,detail_route,,,,,0,,,0 violations after 14 iterations; finishing 3 rounds clean; ECO script of b34e98f
21_port_tree,4cba8e1,2026-12-23,cts,0.053,0.00,0.050,,,1438620,62.0,branch port-tree on run 19's scan database; clk port registers -0.168 to +0.164 ns at the tree stage; 167 delay cells
21_port_tree,4cba8e1,2026-12-23,global_route,-0.199,-0.20,0.028,0,,1443052,62.2,after repair (before -0.580 / TNS -3.58); clk port registers -0.197 to +0.362 ns on the global routes; not merged
22_eco_rounds,b34e98f,2026-12-23,eco,-0.295,-1.37,-0.076,,,1438337,62.0,run 18's layout after one func round (its own estimate +0.020 ns); 65 slew and 35 capacitance misses on the next extraction
20_rebuild,4bc2e88,2026-12-23,eco,0.016,0.00,0.006,,0,1455064,62.7,"three func rounds (ECO of b34e98f; rounds 2 and 3 taken on by hand after the session end); sign-off: SIGNOFF FAIL, 25 checks PASS; slack FAIL only on its stale pending row; clocks OPEN (port skew 0.561 ns); electrical OPEN (place23169/X 300.3 fF); record OPEN; DRC and LVS clean"
23_port_leaves,7a58e52,2026-12-23,eco,,,-0.063,,0,1450983,62.5,capture round with the port-leaf swaps on run 20's finishing layout at four threads; clk port registers +0.568 ns before and +0.442 ns on the next extraction at slow; 5 swaps; hold is the shift round's before repair
25_grid_west_end,050bd04,2026-12-23,ir,,,,,,,,grid rebuilt on run 20's final layout with the west-end straps; ir_bist VSS 3.02% to 2.09% and VDD 1.77%; probe only
24_eco_port_leaves,b26a010,2026-12-23,eco,0.020,0.00,0.020,,0,1455209,62.7,five func rounds on run 20's finishing layout; clk port registers +0.441 ns on the ECO's extraction; sign-off in two parts (lock frozen rebuilt levels faults in neither): the groups read pass but for stale pending rows (clocks: port skew 0.442 ns; electrical) and record (open); goals not judged by either part; DRC and LVS clean
27_grid_rail_ends,b08a439,2026-12-23,ir,,,,,,,,grid rebuilt on run 20's final layout with a strap at every rail end (branch grid-rail-ends); ir_bist VSS 2.09% to 2.002% and VDD 1.77% to 1.842%; pdngen dropped straps 2 um from the other net's; probe only
26_clean_rebuild,5d919fb,2026-12-23,signoff,0.010,0.00,0.017,0,0,1455176,62.7,make signoff from an empty build folder (stages of 2fdf29f/80861ac content; ECO of 5d919fb after RSZ-3006 stopped the first attempt); sign-off (--record at b2e8fb0): 28 groups pass and record failed only on its stale pending row; WNS and hold are sign-off setup_slack_ns and hold_slack_ns; make checks: ir_bist VSS 2.092% and utilization 51.49% miss
28_grid_probes,2761ced,2026-12-24,ir,,,,,,,,main rebuilt through the global route (printed lines as run 26); grids rebuilt on its tree stage and ir_bist run on each: 050bd04 VSS 1.992%; b08a439 1.87%; 40 um pitch with a strap centred on every rail end and Metal5 every fourth row 1.650%; probe only
29_grid_pitch,23d0c67,2026-12-24,signoff,-0.039,-0.08,,0,0,1448152,62.4,"make signoff of branch grid-pitch from an empty build folder; SIGNOFF FAIL: 25 passed, failed ir (configuration's sources on the old pins), slack (WNS and TNS of func and bist slow, 2 of 26755 endpoints) and electrical (5 slew, 2 capacitance pins); DRC and LVS pass; ECO 5933 s with 24 routing shorts after its first func round; ir_bist VSS 1.625% and VDD 1.419% on the final layout (make checks)"
30_macro_pitch,b764fd0,2026-12-24,cts,,,,,,,,"make signoff of b764fd0 from an empty build folder, stopped after the tree stage; ir_bist VSS 2.450% there at the logic strip's east end; grids rebuilt on that stage: 4604285's 1.529%"
31_end_step,562d35c,2026-12-24,signoff,0.030,0.00,0.000,0,0,1459093,62.9,"make signoff of 259e710 from an empty build folder, resumed from its global route at 562d35c (ECO change; content stamps kept the earlier stages); detailed route 12 violations (7333 s), finishing stage 0; ECO 3951 s, 5 func rounds, the last finding nothing to repair; sign-off (--record): 26 passed, slack and electrical failed only on their stale pending rows; WNS and hold are sign-off setup_slack_ns 0.0296 and hold_slack_ns 0.000368; make checks: ir_bist VSS 1.719% and VDD 1.583% pass, utilization 51.49% misses, the others pass"
32_eco_drivers,562d35c,2026-12-24,eco,0.018,0.00,0.028,,0,,,"ECO repair steps on run 29's round-4 layout (11_func_4.odb), probe only: drivers over a limit buffered, 5 slew and 2 capacitance pins to 0; with slow drivers on failing paths sized or buffered, setup -0.039 to +0.018 ns on the next extraction; a 0.1 ns setup margin alone read -0.047 ns"
33_clean_rebuild,29c48da,2026-12-24,signoff,0.030,0.00,0.000,0,0,1459093,62.9,"one make signoff of 29c48da from an empty build folder (14:59 to 20:21), committed thread counts; every sift_fe: line of the 17 stage logs, the final DEF, netlist and 19 view files the same as run 31's; detailed route 12 violations (8621 s), finishing stage 0 (2948 s); ECO 4054 s, 5 func rounds; SIGNOFF PASS, 28 passed (setup_slack_ns 0.0296, hold_slack_ns 0.000368, power 103.61 mW); make checks: all pass except utilization 51.49%"
34_outline_53,29c48da,2026-12-24,eco,-0.591,-1.74,0.022,0,0,1469045,65.0,"probe: 29c48da with cell_area_plan 1211958 um2 (run 31's measured starting cell area), outline derived again: die 2070.24 x 3099.60 um; FLOW_THREADS=4 BACK_THREADS=4 beside run 33; starting utilization 52.85% (make utilization, PASS); global route 0 overflow, setup +0.057 ns after repair; ir_bist at the global route VSS 1.687%; detailed route 0 violations, finishing stage 0; stopped at 17:18 in its ECO's first func round (figures of that round's extraction) so that run 33 had the machine"
35_core_inside_outline,f113af2,2026-12-25,signoff,0.074,0.00,0.016,0,0,1466015,64.9,"one make signoff of f113af2 from an empty build folder (03:41 to 08:31); die held at 2079.84 x 3114.72 um, core 2050.08 x 3076.92 um from run 31's starting cell area; starting utilization 52.84% (PASS); detailed route 0 violations after 14 passes (7832 s); ECO 4 func rounds; SIGNOFF FAIL, 27 passed, failed clocks (clk port skew 0.5043 ns against 0.5 at slow in func and bist); setup_slack_ns 0.0745, hold_slack_ns 0.0156, power 103.44 mW; make checks: all pass except ir_bist (VSS 2.408% at one rail stub)"
36_port_leaf_lift,50463fe,2026-12-25,eco,,,,,,,,"probe from run 35's finishing stage: late port leaves moved one stage up the clock tree in the capture round; estimate +0.428 ns, next extraction +0.801 ns (clk port registers at slow, was +0.507); stopped in the shift round, reverted by 6e6e39e"
37_status_reset,4341c2e,2026-12-25,eco,-0.924,-5.15,0.030,0,0,1449022,64.1,"one make signoff of 4341c2e (RTL of 7303fec, status registers reset on their own) from an empty build folder, started 12:44:54; placed func WNS -0.462 ns (slow, ideal); starting utilization 52.83% (make utilization, PASS); global route 0 overflow, setup -0.047 ns after repair; detailed route 8 violations, finishing stage 0 after 3 rounds; figures of the ECO extraction before its first func repair; stopped in that round's routing call (pass 5 took 51 minutes on one thread, 56 violations) because sign-off could not end in the time left"
38_route_relief,7d92319,2026-12-25,route,-0.098,-0.10,-0.030,0,73,1443522,63.9,"make signoff of 7d92319 (routing relief at u_ring_mem_2's south-west pin corner) in run 37's clone, its stages up to timing repair reused; figures of the global route after repair; detailed route 529 markers after pass 4 (run 37: 1786), none at the relieved corner, 73 after pass 8 with 68 at u_ring_mem_1's north-west corner; stopped in pass 9"
39_route_relief,cbad1a1,2026-12-26,eco,-0.178,-0.35,-0.092,0,0,1453258,64.3,"make signoff of cbad1a1 (relief at both ring pin corners) in the same clone, from global routing; global route 0 overflow, setup -0.035 ns after repair; detailed route 0 after pass 9 (36 minutes); finishing stage 0 after 3 rounds; ECO capture, shift, func 1 routed clean; figures of the extraction before func round 2; stopped in the ECO before sign-off at the end of the session's time"
40_eco_views_signoff,fd6753b,2026-12-26,signoff,0.0415,0.00,-0.0022,0,0,1454755,64.4,"make signoff of fd6753b in the clone of runs 37 to 39, every stage to the finishing stage kept by its stamp; ECO capture, shift and 5 func rounds, all routed clean; sign-off FAIL: hold -0.0022 ns in shift and capture at fast (u_grad_mem_5 din_q[5] to rdata[5]), place23193/X 300.4 fF against 300 fF in each mode, and the clocks pending row with no miss under it; clk port skew and ir_bist (VSS 1.893%) pass; figures of sign-off"
41_eco_close,c9c2ed2,2026-12-26,close,0.041,0.00,0.028,0,0,1454822,64.4,"make signoff of c9c2ed2 (closing sweep of capture, shift and func after the ECO) in the same clone; sweep 1 repaired capture hold (-0.002 ns), sweep 2 needed no repair; figures of the closing sweep's last extraction (func setup, shift hold); stopped at the start of sign-off because the func step counted 0 pins over a limit where report_check_types -verbose read place23193/X at 300.4 fF"
42_eco_close_limits,7cdfd5a,2026-12-26,signoff,0.0415,0.00,0.0278,0,0,1454822,64.4,"make signoff of 7cdfd5a in the same clone, every stage to the ECO kept; closing stage: sweep 1 repaired capture hold (-0.002 ns), sweep 2 needed no repair, limits step sized place23193 to sg13g2_buf_2 and rerouted with 0 violations; SIGNOFF PASS (28 groups); make checks all pass (ir_bist VSS 1.893%); figures of sign-off, cell area of the closing sweep before the sizing"
