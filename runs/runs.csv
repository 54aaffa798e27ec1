run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
chan_first_synthesis,bod_chan,synth,-,-,-,-,-,7359,41780,OPERAND_DEPTH 2; 43603 at 3 and 46772 at 4
chan_place_r1,bod_chan,place,-88.4,-4272.7,-,-,-,9464,56663,first sources; 129.6 um; synchronizers scanned; chains of 3059
chan_place_r2,bod_chan,place,-82.3,-4082.7,-,-,-,8602,41335,123.12 um; six chains of up to 3063; registers +160.3
chan_place_r2_repair,bod_chan,place,-2.1,-56.1,-,-,-,8610,41335,one repair_timing pass on run 2
chan_place_r3,bod_chan,place,-76.8,-4003.4,-,-,-,8573,40633,seven chains; scan_out on a port register
chan_place_r4,bod_chan,place,-59.6,-3958.6,-,-,-,8573,40640,scan_out buffered; registers +203.0; 57.8% utilization
top_place_r1,bod_top,place,-632.3,-3587.9,-,-,-,-,-,density 0.16; registers +1.1; into partitions on the placed abstract
top_place_r2,bod_top,place,-637.2,-3698.9,-,-,-,3765,23569,density 0.50; registers +16.9
top_place_r3,bod_top,place,-631.4,-3707.8,-,-,-,3762,23535,abstract of chan run 4; registers +52.9; misses end at partition pins
chan_place_r5,bod_chan,place,-67.2,-4058.1,-,-,-,8573,40683,current sources; func_f; func_s -74.7 and -8102.3; shift -337.2 (shift budget below zero)
chan_place_r5_repair,bod_chan,place,-2.3,-51.7,-,-,-,8579,40683,one repair_timing pass on run 5; func_s -9.8 and -1773.6
top_place_r4,bod_top,place,-587.0,-3356.1,-,-,-,3787,23785,abstract of chan run 5; func_s -469.5; shift +820.7; only partition scan inputs miss
chan_cts_r5,bod_chan,cts,-,-,-,-,-,-,-,stopped in hold repair: RSZ-0060 after 9219 hold buffers
chan_cts_r6,bod_chan,cts,-144.1,-4408.2,-101.3,-,-,9958,55155,func_f on placement parasitics; 10875 hold buffers; 67.1% utilization
chan_grt_r6,bod_chan,grt,-126.8,-1520.3,-66.8,0,-,9958,55155,func_f; func_s -134.3; clock gate enables and input hold miss; lane skew 95.8 ps
chan_cts_r7,bod_chan,cts,-73.4,-1192.1,-89.8,-,-,-,-,first tree of run 7: SLVT tree and leaves of 30; 12823 hold buffers at a 10 ps margin; lane mean 343.5 ps at SS
chan_grt_r7,bod_chan,grt,-79.4,-4870.4,-86.9,0,-,10068,51225,func_f; ungated registers 100 ps before the mean; scan inputs unbuffered; 6525 HB hold buffers; 67.5% utilization
top_cts_r5,bod_top,cts,-252.5,-1059.7,-71.2,-,-,-,-,trial tree on the partition's view of run 7; partition core pins 250 ps after the top's registers; 8950 hold buffers
chan_grt_r8,bod_chan,grt,-11.7,-,-5.0,0,-,10116,51725,func_f; ungated branch balanced; scan inputs buffered; FF hold +1.4; 67.8% utilization
chan_grt_r9,bod_chan,grt,-11.7,-,-2.7,0,-,-,-,rebuild of run 8; func_f at SS one corner; func_s -19.2; FF hold +1.4; M2 47% M3 48%
top_cts_r6,bod_top,cts,-219.2,-,-5.8,-,-,-,-,tree on the partition's global-route views; 7449 hold buffers from mixed-corner DFI latency; hold one corner at FF
top_grt_r6,bod_top,grt,-454.0,-,-,-,-,-,-,partition 0 scan input: 500 um net with one driver; func_s -338; shift +72.5
top_grt_r7,bod_top,grt,-171.7,-,-,-,-,-,-,set_max_transition 320; setup repair removed 67 buffers
top_grt_r8,bod_top,grt,-219.6,-,-,-,-,-,-,wire-length repair (441 buffers) and SKIP_BUFFER_REMOVAL; 21 partition scan inputs over the partitions
chan_grt_r10,bod_chan,grt,-26.7,-3159.7,-19.4,0,-,-,-,rebuild of run 9 judged one corner a session; lane outputs and lane input hold miss; func_s -34.2
top_grt_r9,bod_top,grt,-180.4,-504.2,-11.0,0,-,-,-,scan ports on the strip with repeaters: lane scan inputs +20.0; core tree out of balance on the routes; func_s -63.8; hold at FF
chan_route_r10,bod_chan,finish,-4.7,-10.9,-2.6,0,0,10156,-,sign-off before ECO: F setup -4.7 (4); S output setup -12.2 (179); FF hold -2.6 (14 scan hops); 68% utilization
top_route_r9,bod_top,finish,-87.1,-250.8,-36.1,0,0,-,35055,sign-off: F setup at partition 0 core scan inputs; FF hold into partition pins; no rebalance and no ECO
chan_eco_r10,bod_chan,eco,-6.6,-195.2,-2.6,-,-,-,-,ECO repairs placed: 322 hold buffers at FF; 82 VT swaps for setup and 13 slower input buffers for hold at SS; first routings stopped at 731689 violations from in-session extraction
top_eco_r9,bod_top,eco,-134.4,-,-32.4,-,-,-,-,ECO placed: core rebalance; 23 clock leaves split; 63+332 hold buffers; routing stopped at 304589 violations from in-session extraction; not repeated
chan_grt_r11a,bod_chan,grt,-72.2,-3766.1,-15.95,0,-,-,-,128.736 x 129.33 um die; chains by clock leaf: 732 hold endpoints and 570 buffers at the tree step (6751 and 6567 in r10); a leaf left to the end of chain 0 put scan_out[0] at -72.2; M5 33.9% and M6 16.7% of their capacity
chan_grt_r11,bod_chan,grt,-20.2,-607.2,-14.6,0,-,-,-,no leaf passed over more than four times: 610 hold endpoints and 577 buffers at the tree step and 182 at global route (1178 in r10); setup at lane_wrdata[5]; hold at lane input pin registers
top_cts_r11a,bod_top,cts,-,-,-,-,-,-,-,matched trunk to the partition pins; balance chains apart below the split cost 600 ps of uncommon clock path: hold repair inserted 6393 buffers (1644 in r10); stopped before global route
top_cts_r11b,bod_top,cts,-,-,-,-,-,-,-,shared chain ahead of the split: hold repair 3877 endpoints and 5510 buffers (+0.8% area; r10 1644 buffers for +1.1%) mostly at host inputs (-180.9 ps before repair); core registers 706.9 ps with 98.2 ps skew at SS on placement estimates; partition core pins at 133.5 ps of slew and leaf inputs at 122.3 ps; stopped before global route
top_grt_r11c,bod_top,grt,-,-,-48.5,0,-,-,-,trunk with a buffer at each pin: core registers 693.6 ps mean with 98.2 ps skew at SS on placement estimates (one leaf at 101.4 ps of slew); 5429 hold buffers at the tree step; global route without overflow (M2 14.1% to M7 0.5% of capacity); stopped in the flow's hold repair at global route (1486 endpoints) for the leaf split
top_grt_r11d,bod_top,grt,-121.0,-657.7,-32.2,0,-,-,-,leaf over 75 ps split at the tree step; on the global routes after the rebalance core registers 689.2 ps mean at SS and partitions within 9 ps; skew 160.3 ps and 143.3 ps of clock slew from the split leaf's copy fed over a long input wire (251.9 ps); 5493 + 2610 + 29 hold buffers; setup at scan_out[7]
chan_route_r11,bod_chan,finish,-4.2,-,-2.6,0,0,9440.7,44473,sign-off slack alone (no ECO): F setup -4.2 (1); S setup -12.7 (16); output setup -7.0 F and -14.5 S (scan_out[5]); FF hold -2.6 on 3 scan hops; no SS hold miss; 57.57% utilization; electrical fails on 522 SE pins behind 24 um regions (451 ps)
chan_cts_r12,bod_chan,cts,-20.5,-279.1,-4.2,-,-,-,-,12 um scan_en regions (120); core pin budgets 7.5 ps tighter for S; 527 hold buffers at the tree step (577 in r11); lane tree 338.1 to 366.4 ps at SS on placement estimates
chan_grt_r12_flow,bod_chan,grt,-60.9,-1155.4,-13.1,0,-,-,-,flow's repair on the budgets named at the tree step (reference register 78 ps after the routes' mean): 85 setup and 757 hold buffers; discarded
chan_grt_r12,bod_chan,grt,-13.6,-14.8,-7.1,0,-,-,-,flow repair left out; on the routes' own mean before repair F -37.3 S -44.8 hold SS -54.2 FF -77.8 (gated branches of u_ret_fifo up to 70 ps late; lane skew 101.6 ps); scripts/grt_repair.tcl: 1 ungated balance buffer 70 slew 142 resized 61+255 hold; left at lane input pin registers
top_cts_r12a,bod_top,cts,-,-,-,-,-,-,-,one split of clkbuf_leaf_86 (sinks over 150 um of the north edge): core skew 101.4 ps on placement estimates; 5429 hold buffers
top_grt_r12c,bod_top,grt,-27.1,-117.9,-,0,-,-,-,scan_clk pins on a repeated trunk: 47.0 ps of slew (966.8 in r11d); splits repeated; flow repair left out; core registers 696.3 ps mean with 126.2 ps skew (leaf 86 input 189.3 ps); partitions 703.8 ps after the rebalance; 5452 hold buffers at the tree step
top_grt_r12d,bod_top,grt,-,-,-,0,-,-,-,from synthesis on 4 threads; leaf inputs over 75 ps repeated (4) and no split; 5370 hold buffers at the tree step; on the global routes core registers 689.4 ps mean with 73.9 ps skew at SS and partitions 697.9 ps; worst register clock slew 74.0 ps; core_clk_s enable flops 708.4 ps; not routed
chan_route_r12,bod_chan,finish,-8.1,-50.1,-3.9,0,0,9421.5,44903,sign-off slack electrical placement size (no ECO): F setup -8.1 (11); S setup -4.5 (4); output setup -1.7 in S (1); FF hold -3.9 on 7 scan hops; no SS hold miss; 57.83% utilization; slew over 320 ps on 1449 pins at SS (677 ps at scan_enable_region_67 loads); detailed routing 3 h 28 min on 9 threads
chan_grt_r13t,bod_chan,grt,-,-,-,0,-,-,-,"test from global placement: scan_en regions of 12 um bounded at 64 pins (371 regions); 443 hold buffers at the tree step; enable pin slew on the global routes at SS before repair 262.1 ps worst and none over 320 ps (run 12: 733.1 ps and 2323 pins); lane input split 170/75 ps from placement; scripts/grt_repair.tcl: SS setup -10.7 to -1.7 and hold -0.5 to 2.2 (12 slew and 1 hold buffers), FF hold -19.5 to 2.0 (146 buffers); not routed"
top_grt_r13,bod_top,grt,-20.2,-55.2,2.1,0,-,-,-,on the global-route views of chan_grt_r13t; tree step repairs setup alone; hold repaired on the global routes one corner a session: 1696 buffers at SS and 1075 at FF (5452 at the tree step with both corners in r12c); SS setup -55.2 to 0.4 by the setup pass and -31.0 after the hold pass (func_f: -20.2 at SRAM ren_in and -8.7 in ret_align); core registers 688.1 ps mean with 90.3 ps skew; core_clk_s enable flops 693.5 ps; DFI slices 402.8-404.8 ps with 11.6-14.9 ps skew
top_grt_r13b,bod_top,grt,-11.3,-,1.7,0,-,-,-,from global placement with 159 scan enable regions of at most 64 pins (91 in r13a); one more round of leaf repeats (3) and splits (4) on the global routes in a pass of its own; hold repair one corner a session: 1654 buffers at SS and 1187 at FF; SS setup -41.0 to -11.3; core registers 686.8 ps mean with 91.6 ps skew; core_clk_s enable flops 687.7 ps; DFI slices 398.6-403.0 ps with 11.3-13.3 ps skew; worst register clock slew 104.5 ps at u_host_b.wr_data_in[319] (a split copy 83 um from its three sinks)
chan_route_r13,bod_chan,finish,0.8,0,2.0,0,0,9427.7,44745,"SIGNOFF PASS (whole run, recorded); swap ECO: 48 hold swaps at FF and 1 setup swap at SS; detailed routing 2 h 44 min on 10 threads (23.6 GB; 18442/1906/1241/22/4/4/0); no slew over 320 ps; 57.87% utilization; SLVT 14.5%"
top_route_r13,bod_top,finish,0.9,-,-12.1,0,0,4295,27321,"SIGNOFF OPEN (whole run recorded at 79ab1de): 26 passed; open slack (FF hold -12.1 on 84 endpoints into partition core_wr pins; shift TT hold -1.9), clocks (3 pins 67.0 ps at TT), electrical (5 pins of one scan-hop net at 356.1 ps); swap ECO 90 hold swaps at FF and 40 setup swaps at SS; detailed routing 1 h 19 min on 5 threads (7806/731/301/0); routed clock trees about 10% faster than on the global routes (core 619.1 ps mean)"
top_eco_r13c,bod_top,eco,0.2,-,-7.8,-,-,-,27321,run 13b's routed top with threshold swaps alone: clock pass at SS (core 619.2/648.0 to 688.7/690.2 ps; lanes to 402-403 ps and slices 412-415 ps; one slew driver to SLVT: 356.1 to 311.4 ps) then 302 hold swaps at FF (launching and capturing registers too) and 64 setup swaps at SS; sign-off timing (--only): hold at FF -7.8 ps in shift on 73 host input paths and -4.1 ps in F; clock slew 67.0 ps at TT on 3 pins (open); electrical met
top_route_r13d,bod_top,finish,0.16,0,0.10,0,0,4325.4,27618,SIGNOFF PASS (whole run recorded at 12727b4; 29 passed) and PASS under --release (30 passed); routed hold pass at FF on top_eco_r13c (297 hold buffers; 7 far clock sinks moved; every net routed again from its guides in 65 min on 10 threads: 7988/703/285/0) then the swap passes again (scan clock balanced in shift: partitions' lane registers 582 to 732-762 ps against 762.5 ps) and a hold pass on the shift constraints (19 swaps); core 689.1 ps mean with 69.5 ps skew; slices 411.3-414.2 ps; worst clock slew 51.3 ps at TT
top_eco_r13e,bod_top,finish,0.18,-,0.85,0,0,-,29685,"not a sign-off: slack and electrical only (--only) pass; run 13d's ECO inputs with every host and DFI output held to the PHYs' FF edge (virtual clocks at 502.1/300.7 ps) and 6 ps more hold margin at the partitions' pins: 3441 hold swaps at FF then 2067 hold buffers (RVT despite dont-use) with every net routed again (8104/817/245/2/0 in 64 min on 10 threads); port check FF output hold -3.8 ps host and -8.1 ps DFI (from -74.2/-41.8) but SS output setup -39.2 ps host and -15.7 ps DFI against the PHYs' 700/420 ps; flat: every register path met in every mode, F SS setup -4.1 ps (38 host_b input endpoints), shift FF hold -28.4 ps (381 host input endpoints)"
top_route_r13f,bod_top,finish,0.06,-,-0.72,0,0,4662.4,30920,"SIGNOFF FAIL (whole run recorded at cae2561; 28 passed): hold in shift at FF -0.72 ps at one host input (host_a_wr_data[148]); ECO of commit 2a27f24 from run 13d's ECO inputs: outputs also due at the PHYs' SS edge in the passes at SS, held to their FF edge with 10 ps more margin; 3306 hold buffers (RVT despite -libraries) with every net routed again (7887/758/302/3/0 in 76 min on 10 threads); port check FF output hold met (host 13.2 ps, DFI 8.4 ps), F SS output setup -41.7 ps host and -20.5 ps DFI; flat: every register path met, host input ports F SS -4.0 ps and shift FF -29.5 ps"
top_route_r13g,bod_top,finish,-43.8,-,3.1,0,0,-,32640,"not a sign-off: slack and electrical only (--only): electrical passed; slack failed with setup at SS in F -43.8 ps at 50 host_b write data inputs; run 13f's ECO inputs; routed pass with the port paths' delay cells swapped to SLVT after each of three hold repair rounds (1246/4236/663 swaps; 2 RVT cells left) and the nets into output ports kept from repair; host inputs held 40 ps longer at FF for flat timing in shift; every net routed again (7989/838/291/0 in 80 min on 10 threads beside another run's routing); SLVT 24.99%; port check F SS output setup -29.5 ps host and -17.6 ps DFI (from -41.7/-20.5) and host inputs -3.6 ps, FF hold met; flat shift FF hold -19.4 ps (5 register endpoints; host inputs met), F SS setup -49.1 ps (97 host_b input endpoints)"
top_route_r13h,bod_top,finish,2.8,0,4.0,0,0,-,31902,"SIGNOFF PASS (whole run recorded at c212479; 29 passed); ECO of commit 6ffdc74 from run 13f's ECO inputs: as run 13g with the host inputs held 10 ps longer at FF; four repair rounds (1246/3673/488/2 SLVT swaps; no RVT delay cell left on the port paths); every net routed again (7932/795/346/1/0 in 71 min on 10 threads); SLVT 22.9%; port check FF hold met, F SS output setup -37.5 ps host and -17.5 ps DFI (three outputs short); flat: every register path and F at SS met, shift FF hold -20.0 ps at 447 host input endpoints; clock trees, final layout and top scan shift pass"
chan_clean_r2,bod_chan,finish,0.8,0,2.0,0,0,9427.7,44745,"SIGNOFF PASS under --release in make signoff from a clean clone (745b228); run 13's partition but for 69 hold swaps at FF where run 13 had 48 (21 flops RVT where run 13 has LVT); views equal to run 13's; detailed routing 2 h 16 min on 10 threads (18442 ... 0)"
top_clean_r2,bod_top,finish,2.8,0,4.0,0,0,-,31902,"SIGNOFF PASS under --release in make signoff from a clean clone (745b228; 30 passed); databases equal to run 13h's from the global route to 6_final.odb and the final netlist; port check F SS -37.5/-17.5 ps; flat shift FF hold -20.0 ps at 447 host input endpoints"
chan_clean_r3,bod_chan,finish,2.0,0,2.1,0,0,9391.4,44538,"SIGNOFF PASS under --release (28 checks) in the third make signoff from a clean clone (ECO of commit 56e86db), and again at 7c65fd9; the partition with the RTL repairs"
top_clean_r3,bod_top,finish,3.1,0,2.3,0,0,-,32062,"SIGNOFF FAIL under --release (27 passed): clock port skew 71.6 ps in F, slew 331.5 ps on one net, record (wire length +2.7%); own: core tree 711.2 ps mean with 102.9 to 181.4 ps of skew, flat hold at FF -7.3 ps in F and -58.1 ps in shift; port check passed"
top_r15,bod_top,finish,27.1,0,3.6,0,0,4806.3,32241,"tree built again from top_clean_r3's placement at c1de0a6/ad64e10 on chan_clean_r3's views; routed 0 violations (34.6 min, 8 threads); ECO of twelve passes; SIGNOFF PASS with --record at 7c65fd9 (29 checks, port skew 40.5 ps); own checks 16 of 17: flat core 696.1 ps mean, 62.2 ps skew at SS and 70.6 ps at FF, F and S hold at FF 2.1 ps, shift hold at FF -21.8 ps at scan_in[27]"
chan_clean_r4,bod_chan,finish,2.0,0,2.1,0,0,9391.4,44538,"SIGNOFF PASS under --release (28 checks) at 42f53b4, built by make signoff's steps in a fresh checkout (routing on ten threads); same ECO swaps and sign-off figures as chan_clean_r3"
top_r16,bod_top,finish,17.5,0,3.2,0,0,4806.9,32247,"make signoff's steps at 42f53b4 in a fresh checkout on chan_clean_r4 (routed on five threads, 0 violations; routed ECO pass on ten); core scan inputs held 25 ps longer in the ECO's FF passes; SIGNOFF PASS --release (30 checks, port skew 39.4 ps, setup 17.5 ps at scan_in[28]); own checks 16 of 17: flat shift hold at FF -15.8 ps at 711 host input endpoints, every scan input met; F and S hold at FF 2.1 ps; core 696.7 ps mean, 59.7 ps skew at SS; make handoff 24 files"
