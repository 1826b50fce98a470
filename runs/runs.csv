run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tm_part_place_stock_abc,tm_part,place,97949a7-dirty,-125.9,-20239.2,-9.4,,,8264,NUM_RULES 6; stock ABC script; injector count cone of 29 gates
tm_part_place,tm_part,place,97949a7-dirty,11.1,0.0,-9.4,,,8110,ABC with sum-of-products balancing; 43% placed
tm_part_cts_shared_sram_nets,tm_part,cts,97949a7-dirty,-18.9,-3954.1,10.0,,,,SRAM clock pins on shared tree nets gave 372 ps latency spread; scan_en timed to SE pins; stopped at a report error before writing
tm_part_cts,tm_part,cts,97949a7-dirty,3.2,0.0,8.1,,,8865,own clock buffer per SRAM; 5543 hold buffers; placement estimate
tm_part_groute,tm_part,groute,97949a7-dirty,-5.6,-71.3,2.2,0,,8885,M2 at 0.5 and M3 to M6 at 0.25; routed estimate
tm_part_route_grid_5p4,tm_part,final,97949a7-dirty,7.5,0.0,0.6,0,0,8885,sign-off figures; every layout deck and timing check passes but ir: VDD 1.35% VSS 0.90% against 0.5%
tm_part_route_grid_2p7,tm_part,final,97949a7-dirty,-3.2,-6.2,4.4,0,0,8906,grid halo 1.62 um and M5 pitch 2.7 um; flow's own extracted figures; sign-off stopped to rerun from global route
tm_part_route,tm_part,final,97949a7-dirty,6.9,0.0,1.1,0,0,8906,sign-off figures; setup margin 10 ps at global route; ir 0.47% VSS 0.40% VDD; fails only rtl and gatesim (layout older than RTL) and mutants
tm_part_route_5to3,tm_part,final,1560197,-4.2,-18.3,1.5,0,0,8863,outline 172.80 x 103.68 um; utilization 49.9%; sign-off fails slack and electrical only
lairg_tm_place,lairg_tm,place,04d620d-dirty,-0.5,-0.5,-19.5,,,157737,real partition views of 179.28 x 108.00 um; die 1450.224 x 135.540 um; ideal clocks; port buffers fixed under north pins; chain paths cut in func
lairg_tm_route_spine90,lairg_tm,final,04d620d-dirty,-54.9,-54.9,-109.9,0,0,,flow's own extracted figures; partition clock spine repeated every 90 um; bus ports split by synthesis; superseded
lairg_tm_route,lairg_tm,final,58fbb70-dirty,-176.2,-12110,-226.3,0,,3276,sign-off figures on partition views since replaced (173.88 x 104.76 um); spine every 30 um; 5697 hold buffers; ir VDD 6.15%; drc not run
tm_part_route_vtswap,tm_part,final,0ffebf9,15.3,0.0,4.2,0,0,7209,sign-off figures; SIGNOFF PASS; rebuilt from synthesis with fanout 32 and 20% slew margin at global route; repair stage swapped no cell
lairg_tm_route_aligned,lairg_tm,final,aca5c70,-35.2,-283.0,-26.2,0,155,3060,sign-off figures on the routed partition views; lockup latches in RTL; INVx11 spine and three register groups; aligned grid (VDD drop 1.34%); router stopped at 18 iterations; 16 lockup latches unclocked by the clock stage's trim
tm_part_b_cut_incremental,tm_part_b,final,d5478a9-dirty,15.5,0.0,-6.1,0,0,,flow's own extracted figures on A's routed database cut to 173.88 x 98.28 um; incremental global route left the 230 opened nets without guides and the router skipped them; found by the routed count of check_utilization; superseded
tm_part_b_cut_rsz,tm_part_b,final,7904694,13.9,0.0,1.4,0,0,7210,sign-off figures; 11 hold buffers; count[635] left at 1.4 ps by the resizer; fails frozen (except list matched nothing) and goals (figure names) only
tm_part_b_cut,tm_part_b,final,ec53bac,13.9,0.0,5.1,0,0,7210,sign-off figures; SIGNOFF PASS; 12 hold buffers (11 by the resizer and one at the pin that it left at 1.4 ps); utilization 53.40%; die 173.88 x 98.28 um (1.769); ir 0.42%
lairg_tm_trunk_wide,lairg_tm,route,4b36d3d,,,,0,0,,H-tree trunk at double width and spacing; router reached 0 markers at the 26th iteration; double width is not in M4's width table (M4.W.3); reroute of the trunk stopped with DRT-1231; not signed off
lairg_tm_trunk,lairg_tm,final,8ffc96f,-3.1,-3.6,9.5,0,0,3168,sign-off figures; trunk at double spacing; 71 capture registers a BUFx2 late; router converged at the 32nd iteration; fails setup on 2 capture endpoints and VSS drop (2.09%) only besides stale pending rows
lairg_tm_b_route_oom,lairg_tm_b,route,8ffc96f,,,,0,4,,B top on the B partition views; detailed route stopped by the kernel at 27 GB in the 53rd iteration with 4 markers; a second route held to 30 iterations was stopped at the 8th (28 markers) for lack of time
tm_part_recheck,tm_part,final,983b7c0,15.3,0.0,4.2,0,0,7209,sign-off run of the 0ffebf9 layout again after the readout's RTL change (the partition's bench runs through the top); SIGNOFF PASS
lairg_tm_trunk_eco,lairg_tm,final,837f9b8,30.4,0.0,9.5,0,0,3168,"sign-off figures; SIGNOFF PASS; routing of 8ffc96f; 194 LVT to SLVT swaps (the capture cone and 4 others) and 89 M3 links to the south VSS rail on the routed database; VDD 1.52%, VSS 1.87%; flat timing setup -14.9 ps open"
ci_clean_a5af184,all,test,a5af184,,,,,,,.ci/run on a clean clone with an empty HOME beside the partition flow: make test passes in 23 min
rel_tm_part,tm_part,final,a5af184,9.2,0.0,2.4,0,0,7200,make signoff from a clean checkout with the 360 ps north input budget and derated view arcs; router reached 0 markers at the 3rd iteration; SIGNOFF PASS; signoff --release PASS
rel_tm_part_b,tm_part_b,final,a5af184,9.3,0.0,5.1,0,0,7201,make signoff from a clean checkout; ECO on the rel_tm_part database; SIGNOFF PASS
rel_lairg_tm,lairg_tm,final,a5af184,-2.9,-2.9,4.7,0,0,3196,make signoff from a clean checkout; router converged at the 25th iteration; fails setup -2.9 ps (cfg_req_addr[5] into u_part7; the swap session read it +43.5 ps before nets were renamed) and slew at 2 quarter pins (358 and 345 ps) and clock slew at TT (60.99 ps); VDD 1.52% VSS 1.87%; LVS and routing pass
rel_lairg_tm_b,lairg_tm_b,route,a5af184,,,,,1,,detailed route held to 30 iterations left 1 marker on west_cfg_req_wdata[13]; the reroute stage stopped on the bus name; no GDS
ci_clean_407eb29,all,test,407eb29,,,,,,,.ci/run on a clean clone with an empty HOME beside the own checks: make test passes in 23 min
rel_lairg_tm_checks,lairg_tm,final,a5af184,6.0,0.0,2.4,,,,own checks of the clean run's A layout: all pass; flat timing func SS setup +6.0 ps and FF hold +2.4 ps; shift passes
top_groute_cut_wires,lairg_tm,groute,dd70aef,-18.6,-105.0,18.9,0,,149435,wires over 100 um cut (2199 buffers); hold repaired last; clock leaf split; first try without the last hold repair read hold -5.4 ps and was stopped
top_route_dd70aef,lairg_tm,route,dd70aef,25.5,0.0,9.4,,0,,router converged at the 11th iteration in 1 h 34; swap stage +0.7 to +25.5 ps with 212 swaps
topb_route_dd70aef,lairg_tm_b,route,dd70aef,28.2,0.0,9.2,,0,,router converged at the 16th iteration in 2 h 15; M3 strip above the partitions; swap stage -5.0 to +28.2 ps
top_signoff_a0596f9,lairg_tm,signoff,a0596f9,25.5,0.0,15.6,,0,3619,28 checks pass; FAIL on levels (partition run not in the working build); power and drop figures not valid
rel3417396_tm_part,tm_part,signoff,3417396,9.2,0.0,2.4,,0,18216,clean run (make signoff); SIGNOFF PASS; same figures as at a5af184
rel3417396_tm_part_b,tm_part_b,signoff,3417396,9.3,0.0,5.1,,0,17089,clean run; SIGNOFF PASS; 53.34% routed
rel3417396_top_groute,lairg_tm,groute,3417396,-16.4,-134.9,16.6,0,,149439,clean run; no overflow
rel3417396_top_route,lairg_tm,route,3417396,25.1,0.0,15.8,,0,,clean run; router converged at the 18th iteration in 49 min (peak 24.0 GB); swap stage -15.6 to +25.1 ps with 219 swaps
rel3417396_top_signoff,lairg_tm,signoff,3417396,25.1,0.0,15.8,,0,3623,clean run; SIGNOFF PASS with 28 checks; drop VDD 1.52% VSS 1.87%; clock slew 47.19 ps
rel3417396_topb_groute,lairg_tm_b,groute,3417396,-16.2,-60.1,12.6,0,,140413,clean run; no overflow
rel3417396_topb_route,lairg_tm_b,route,3417396,28.2,0.0,9.2,,0,,clean run; router converged at the 13th iteration in 43 min beside A's route (peak 25.7 GB); swap stage -5.0 to +28.2 ps with 212 swaps
rel3417396_topb_signoff,lairg_tm_b,signoff,3417396,10.3,0.0,9.2,,0,3611,clean run; SIGNOFF FAIL on ir alone: VSS 2.305% (VDD 1.27%); 28 checks pass
rel3417396_checks,lairg_tm,final,3417396,9.2,0.0,2.4,,,,own checks of A and B all pass; flat func SS setup A +9.2 B +9.3 ps; FF hold A +2.4 B +5.3 ps
b_rows_2f5c667,lairg_tm_b,signoff,2f5c667,10.3,0.0,9.2,,0,3611,bump rows lowered 2.16 um on the clean build (grid stage rerun; layout unchanged); SIGNOFF PASS with 29 checks; drop VDD 1.70% VSS 1.93%; release runs of lairg_tm and tm_part_b pass
rel146a4ce_part,tm_part,signoff,146a4ce,9.2,0.0,2.4,,0,7200,release 1.0 clean run; signoff --release SIGNOFF PASS 28 checks; same figures as 3417396
rel146a4ce_part_b,tm_part_b,signoff,146a4ce,9.3,0.0,5.1,,0,7201,release 1.0 clean run; signoff --release SIGNOFF PASS 29 checks
rel146a4ce_top_route,lairg_tm,route,146a4ce,,,,,0,,release 1.0 clean run; router converged at the 18th iteration in 56 min (peak 24.0 GB); 219 swaps
rel146a4ce_top_signoff,lairg_tm,signoff,146a4ce,25.1,0.0,15.8,,0,3623,release 1.0 clean run; signoff --release SIGNOFF PASS 29 checks; drop VDD 1.52% VSS 1.87%; clock slew 47.19 ps
rel146a4ce_topb_route,lairg_tm_b,route,146a4ce,,,,,0,,release 1.0 clean run; router converged at the 5th iteration in 43 min beside A's (peak 21.6 GB); 210 swaps
rel146a4ce_topb_signoff,lairg_tm_b,signoff,146a4ce,25.1,0.0,14.4,,0,3609,release 1.0 clean run; signoff --release SIGNOFF PASS 30 checks; drop VDD 1.70% VSS 1.93%; clock slew 58.65 ps (limit 60)
rel146a4ce_checks,lairg_tm,final,146a4ce,9.2,0.0,2.4,,,,own checks of A pass in the run; B's rerun alone after an OOM stop of its scan build passes; flat func SS setup A +9.2 B +9.3 ps; FF hold A +2.4 B +5.3 ps
inve0af19a_part_route,tm_part,route,e0af19a,,,,,,,clean build of e0af19a for investigation (make part) beside two CI runs; routed in 74 min
inve0af19a_top_route,lairg_tm,route,e0af19a,,,,,,,same build; detailed route stopped by the kernel for want of memory in its 6th iteration (18.9 GB) beside B's route and two other sessions; started again from 9_groute
inve0af19a_topb_route,lairg_tm_b,route,e0af19a,,,,,,,same build; B's detailed route stopped by hand in its 1st iteration so that A's could run again
cts_a4e8eb7_a,lairg_tm,cts,a4e8eb7,,,,,,,clock stage on the e0af19a placement (4 threads); 8 dead repeaters removed; far leaf of group 3 on 3 siblings; clock slew estimate at TT 33.36 ps against 41.45 ps
cts_a4e8eb7_b,lairg_tm_b,cts,a4e8eb7,,,,,,,clock stage on B's e0af19a placement (8 threads); the same 8 repeaters removed and 3 siblings; clock slew estimate at TT 33.36 ps against 41.45 ps
ecotrial_c6aad58_part,tm_part,eco,c6aad58,10.5,,2.4,,0,,make eco-route-trial-part on the e0af19a final partition; 9 nets rerouted in 349 s; setup +9.2 to +10.5 ps; 0 router markers; 7 corner spacing markers of the router's checker against held wires
ci_66e9c1a,ci,test,66e9c1a,,,,,,,make test from a clean clone with an empty HOME beside the e0af19a build; passed in 36 min 0 s; function checks one after the other (1279 s and 882 s)
ci_d84c5ce,ci,test,d84c5ce,,,,,,,the same beside the build; function checks side by side at -j 6; passed in 30 min 33 s
ci_c6aad58,ci,test,c6aad58,,,,,,,the same beside the build's A route; -j 9 and -j 6; passed in 26 min 29 s
balone_e0af19a_topb,lairg_tm_b,place,e0af19a,,,,,,,B's branch again from the same inputs in a second clone; stages to 6_stitch identical by MD5; 7_place differs in one mirrored cell (9008 against 9009); stopped after placement
dp_71e971e_topb,lairg_tm_b,place,71e971e,,,,,,,placement stage without mirroring four times on B's e0af19a stitched database; four identical databases (f5f05974954c); with mirroring twice more: 9008 cells both times
ci_d132436,ci,test,d132436,,,,,,,the same beside the A route and six placement runs; passed in 27 min 47 s; 195 min of user CPU time
release_244f968_part,tm_part,signoff,244f968,9.2,0.0,2.4,,0,7200,clean clone; make signoff; --record SIGNOFF PASS (27 passed); lock N/A (locked limits not yet beside the checkout)
release_244f968_partb,tm_part_b,signoff,244f968,9.3,0.0,5.1,,0,7201,same build; --record SIGNOFF PASS (28 passed)
release_244f968_top,lairg_tm,signoff,244f968,,,,,,,same build; --record FAIL: clocks port skew 51.1 ps at SS against 47.05 (6 of 71 capture registers behind one BUFx2); run stopped
release_244f968_topb_route,lairg_tm_b,route,244f968,,,,,,,same build; detailed route killed by the kernel for want of memory beside A's sign-off and other runs; restarted from 9_groute; 0 markers after 8 iterations in 2917 s
release_a950c81_top,lairg_tm,signoff,a950c81,25.0,0.0,17.2,,0,3630,same build; swap stage of cd672fe (6 capture buffers to SLVT); --record SIGNOFF PASS (29 passed); port skew 43.2 ps; clock slew 40.10 ps TT
release_a950c81_topb,lairg_tm_b,signoff,a950c81,25.2,0.0,10.8,,0,3610,same build; 12 capture buffers to SLVT; swap stage setup +25.2 ps; --record SIGNOFF PASS (30 passed); port skew 34.1 ps; clock slew 39.71 ps TT; VSS drop 1.93%
ecotrial_244f968_top,lairg_tm,eco,244f968,11.2,,17.2,,,,copy of A's routed top of the release build at 244f968; BUFx6f to BUFx12f and a BUFx2 on net5119; 11 nets rerouted in 272 s; 0 router markers; setup 26.8 to 11.2 ps on the touched path
balone_a950c81_topb,lairg_tm_b,gds,a950c81,,,,,,,B's branch alone in a second clone from the release build's inputs; every stage database equal by MD5 to the release build's B; SPEF and GDS equal but for date records
ci_1f47319,ci,test,1f47319,,,,,,,clean clone; empty HOME; beside the last stages of the alone build; passed in 573 s
clean1_a950c81_all,all,signoff,a950c81,,,,,,,first one-piece make signoff from a fresh clone; ended with status 0 in 13126 s; --record SIGNOFF PASS at all four (28/29/29/30 passed); record byte for byte the committed one; --release passed at both partitions; the tops' --release runs were cut off when the machine was shut down and the build was lost
clean2_a950c81_part,tm_part,signoff,a950c81,9.2,0.0,2.4,,0,7200,second make signoff from a fresh clone on the replaced machine; --record SIGNOFF PASS (28 passed); --release SIGNOFF PASS (29 passed)
clean2_a950c81_partb,tm_part_b,signoff,a950c81,9.3,0.0,5.1,,0,7201,same run; --record SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed)
clean2_a950c81_top,lairg_tm,signoff,a950c81,25.0,0.0,17.2,,0,3630,same run; --record SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed); record byte for byte the committed one
clean2_a950c81_topb,lairg_tm_b,signoff,a950c81,25.2,0.0,10.8,,0,3610,same run; record sign-off killed by the kernel for want of memory beside a hand-started partition release run (make signoff status 2 after 16831 s); --record rerun by hand on the same build SIGNOFF PASS (30 passed); record byte for byte the committed one; --release SIGNOFF PASS (31 passed)
ci_47adc7b,ci,test,47adc7b,,,,,,,clean clone; empty HOME; no other run on the machine; passed in 503 s
clean3_a950c81_part,tm_part,signoff,a950c81,9.2,0.0,2.4,,0,7200,third make signoff from a fresh clone; one piece; status 0 after 15040 s; --record SIGNOFF PASS (28 passed); --release SIGNOFF PASS (29 passed; record 19 of 19)
clean3_a950c81_partb,tm_part_b,signoff,a950c81,9.3,0.0,5.1,,0,7201,same run; --record SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed; record 19 of 19)
clean3_a950c81_top,lairg_tm,signoff,a950c81,25.0,0.0,17.2,,0,3630,same run; --record SIGNOFF PASS (29 passed); --release SIGNOFF PASS (30 passed; record 21 of 21); record byte for byte the committed one
clean3_a950c81_topb,lairg_tm_b,signoff,a950c81,25.2,0.0,10.8,,0,3610,same run; --record SIGNOFF PASS (30 passed); --release SIGNOFF PASS (31 passed; record 21 of 21); own checks; hand-off and view checks passed
ci_6dfdbe4,ci,test,6dfdbe4,,,,,,,clean clone; empty HOME; no other run on the machine; passed in 498 s
ecotrial_63075b9_part,tm_part,eco,63075b9-dirty,10.5,,2.4,,0,,make eco-route-trial-part on the final partition rebuilt at 01:20; 9 nets rerouted in 136 s; 0 router markers; 54 checker markers in the box against 47 before (7 corner spacing against held wires)
ecosignoff_63075b9_part,tm_part,signoff,63075b9-dirty,10.5,,5.0,,11,,eco-route-trial-signoff on that trial; 7 hold buffers; 14 nets rerouted in 214 s with 1 short left against a held wire; signoff --only routing drc lvs FAIL (10 corner spacing on M2 and M3 and 1 short; LVS 1 short; DRC pass); slacks are the flow's own
ecotrial_63075b9_patches,tm_part,eco,63075b9-dirty,,,,,,,held copies with the router's patches; same 7 corner markers and 1 more; a second run rerouting the 13 marker nets stuck at 1 marker and was stopped after 10 min by a kill meant for another run on the machine
ecotrial_63075b9_blockages,tm_part,eco,63075b9-dirty,8.5,,2.4,,1,,held nets within 1 um of the new guides also stand as obstructions; 2133 such nets; 9 nets rerouted in 904 s; 1 false end-of-line marker against an obstruction; 47 checker markers in the box as before the change; check found none at rerouted wires
ecosignoff_63075b9_blockages,tm_part,signoff,63075b9-dirty,8.5,,5.0,,0,,eco-route-trial-signoff on that trial; 7 hold buffers; 14 nets plus 2 in a second run after the check in 444 s; signoff --only routing drc lvs SIGNOFF PARTIAL with routing (6 of 6) drc and lvs PASS; slacks are the flow's own
part_rebuild_cbd43c4,tm_part,signoff,cbd43c4,9.2,0.0,2.4,,0,7200,release 1.0.1 partition rebuilt by make part from flows equal to a950c81's; signoff --release SIGNOFF PASS (29 passed; record 19 of 19)
eco1_trial1_a,tm_part_eco1,eco,0fefb88,-65.6,,2.4,,,,first one-shot patch on A; the shot register's output carried 19 fF (far scan successor and read-back) and 162 ps; inverter and OR into the enable term
eco1_trial2_a,tm_part_eco1,eco,e9b47ab,-7.6,,2.4,,4,,NAND into the enable term and output buffers; fire tapped at the end of its buffer tree and a partial count compare; 4 end-of-line markers between abutted new cells
eco1_trial3_a,tm_part_eco1,eco,e9b47ab,7.7,,2.4,,0,,late taps by arrival and four free sites; 87 nets rerouted; reroute check pass; first sign-off: setup -8.85 ps at the one-shot bit's decode and equiv fails 16 count registers (partial compare _13289_)
eco1_trial3_b,tm_part_b_eco1,eco,e9b47ab,9.5,,5.0,,0,,the same patch on B; 87 nets rerouted; reroute check pass; not signed off (same faults)
eco1_trial4_a,tm_part_eco1,eco,9223c4b,-13.0,,2.4,,0,,near-miss taps and own decode of the one-shot write; the new shot flop after a histogram counter bit on a carry chain cost it 13 ps; stopped after timing
ci_38ac572,ci,test,38ac572,,,,,,,clean clone; empty HOME; beside two ECO routes at nice 10 (load about 12); passed in 1409 s; critical step tm_part_eco1 function checks 1408 s (release steps: tm_part 806 s and lairg_tm 1050 s against 502 s on a quiet machine)
eco1_trial5_a,tm_part_eco1,eco,59cc30e,-0.3,,2.4,,0,,exact count term (_13374_ at 684 ps) through AO33 NOR3 OR2 into slot 1's eligibility; 92 nets rerouted (5 at checker markers in a second run); reroute check pass; stopped after timing
eco1_trial5_b,tm_part_b_eco1,eco,59cc30e,-0.4,,5.0,,0,,the same on B; stopped after timing
eco1_final_a,tm_part_eco1,signoff,5a35c41,7.1,0.0,2.4,,0,7203,21 cells added; 9 pins moved; 99 nets rerouted (3 end-of-line markers of the checker left on _03441_); reroute check pass; signoff --record SIGNOFF PASS (30 passed); equiv and rtl pass; own checks of A's ECO level pass (top chains 6 and 7 at 9219)
eco1_final_b,tm_part_b_eco1,signoff,5a35c41,7.1,0.0,4.9,,0,7203,the same patch on B; signoff --record SIGNOFF PASS (30 passed)
ci_edd2373,ci,test,edd2373,,,,,,,clean clone; empty HOME; beside B's own ECO checks on 7 cores; passed in 897 s; steps: tm_part 407 s, lairg_tm 610 s, tm_part_eco1 896 s (the critical step)
eco1_checks_b,tm_part_b_eco1,checks,5a35c41,7.1,0.0,5.3,,,,make checks-eco1-b pass: scan shift partition and top (top chains 6 and 7 at 9219); flat timing both modes; channels; SLVT; utilization 53.36%; pins against A; loads
