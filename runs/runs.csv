run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_synth_ways2,2026-12-24,e8a90d7,remora_slice,synth,,,,,,3700,26904,first synthesis at 1120 ps; sizes the outline
02_synth_ways3,2026-12-24,e8a90d7,remora_slice,synth,,,,,,3782,27224,WAYS=3 count only
03_place_core_at_edge,2026-12-24,e8a90d7,remora_slice,place,41.1,0,-0.8,0,,4316,27637,supply pins on M1 and M2 and keep-out overlaps; core inset
04_place,2026-12-24,e8a90d7,remora_slice,place,28.0,0,-0.6,0,,4320,27698,scan flops stuck at x1; SDF* allowed
05_place,2026-12-24,e8a90d7,remora_slice,place,47.6,0,-0.5,0,,4318,27667,current placed slice
acc_01_polygon_die,2026-12-24,55d56c9,remora_acc,place,,,,,,,,L as a polygonal die; GPL-0305 (fence charged with the notch blockage); stand-in slice
acc_02_quadrant_block,2026-12-24,55d56c9,remora_acc,place,,,,,,,,rectangle die with the notch's rows cut; quadrant blockage stranded taps (DPL-0033)
acc_03_adder_map,2026-12-24,e8a90d7,remora_acc,place,-1700.7,-67097,-1.4,,,1172,8026,HAxp5 ripple drop counters; fence 54.8%; stand-in slice
acc_04_fence_52,2026-12-24,e8a90d7,remora_acc,place,0,0,-9.7,,,1179,7902,empty ADDER_MAP_FILE; fence sized at 52% read 55.0%; stand-in slice
acc_05_plain_channels,2026-12-24,eb50ee4,remora_acc,place,-230.3,-1088,-7.6,,,1207,8000,no rows in the channels; fence sized at 49% read 52.0%; stand-in slice
acc_06_slice_views,2026-12-24,eb50ee4,remora_acc,place,-3802.3,-1733001,-2503.5,,,1587,10380,placed slice views with 4.2 ns of unbuilt clock tree; 2041 cells spread over the quadrant
acc_07_ideal_clock,2026-12-24,236663f,remora_acc,place,-385.4,-2650,-17.3,,,948,7667,ideal slice clock; quadrant rows out until fill; floorplan check 35 of 35; fence 49.7%
acc_08_final,2026-12-24,236663f,remora_acc,place,-264.8,-1920,-17.2,,,947,7670,tied result bits by case analysis; views from the newer placed slice; floorplan check 37 of 37; fence 49.7%
10_cts,2026-12-24,48d2762,remora_slice,cts,24.3,0,6.7,,,4957,34208,gates moved to their registers and sized up; tree without obstruction awareness; macros hung on the register tree; 5163 hold buffers
11_route,2026-12-24,48d2762,remora_slice,final,2.5,0,-13.9,0,0,4978,36071,stock repair at global route did not converge; own repair with 750 hold passes; 23 hold misses and 29 clock pins over 60 ps left
12_signoff,2026-12-24,48d2762,remora_slice,signoff,5.7,0,-13.9,0,0,4978,36071,signoff OPEN: hold and slew pending; views written; ECO stopped on DRT-1231
acc_09_new_rtl,2026-12-24,f3dac67,remora_acc,place,-108.2,,-12.3,,,,,five port gates kept in synthesis; scan chains 32 to 35; platform RC estimate; placed-slice views
acc_10_top_rc,2026-12-24,f3dac67,remora_acc,place,-0.5,,-12.4,,,,,port buffers and gate AND cells beside their pins; M4 to M7 estimate; test on the acc_09 database
acc_11_gate_hub,2026-12-24,f3dac67,remora_acc,grt,2.5,0,-12.8,130,,1027.7,7472,slice gates at the notch corner; WNS and hold at placement; overflow at the north end of the vertical channel
acc_12_channel,2026-12-24,f3dac67,remora_acc,grt,12.1,0,,0,,1010.0,7248,channel nets kept without buffers; WNS at global route; 489 pins over the slew limit
acc_13_keepout,2026-12-24,82a82ac,remora_acc,cts,23.4,0,13.1,,,1210.3,9532,hard blockage over the queue macros and keep-outs; placer counts 2099 um2 fixed in the fence; density 0.60; 1801 hold cells; peak fence column 94%
acc_14_density,2026-12-24,82a82ac,remora_acc,cts,13.1,0,6.3,,,1183.6,9133,PLACE_DENSITY 0.45; fence cells spread at about 40%; 1593 hold cells; slices 1 to 3 padded by the tree step
acc_15_delay_cells,2026-12-24,82a82ac,remora_acc,cts,13.1,0,9.7,,,1145.4,8273,HB delay cells freed for hold repair; 817 hold cells (384 in the fence)
acc_16_scan_en,2026-12-24,82a82ac,remora_acc,grt,1.2,0,4.6,0,,1152.9,8338,scan_en and test_mode two cycles in the flow mode; global route without hot spot; 590 pins over the slew limit
acc_17_route,2026-12-24,82a82ac,remora_acc,final,-145.6,-1671.5,-5.8,0,2,1152.9,8338,routed to GDS with the ECO's slice GDS; detailed route 61 min; 2 M2 markers at the notch face; slice 1 results miss setup on unbuffered channel nets (1309 ps slew); tree balanced on the pre-ECO views
acc_18_signoff,2026-12-24,82a82ac,remora_acc,signoff,-146.0,,,,2,1152.9,8338,two sign-off runs; taps in the quadrant rows and bracket-free scan buffer names mended; slack electrical routing crossings gatesim power pending; drc not finished at writing
13_eco,2026-12-24,fe82467,remora_slice,eco,8.1,0,4.2,0,0,5070.7,37278,first ECO round: 15 clock drivers or buffers for clock slew; 180 hold buffers; neighbours' nets rerouted; 15568 nets; figures from the sign-off of run 14
14_signoff,2026-12-24,fe82467,remora_slice,signoff,8.1,0,4.2,0,0,5070.7,37278,signoff FAIL: pending hold row passes now; 1 slew pin at 343.8 ps; everything else passes; clock slew 56.6 ps SS
acc_18b_signoff,2026-12-24,811fe33,remora_acc,signoff,-146.0,-1667,4.6,,2,1152.9,8338,sign-off without DRC: 15 pass; rtl failed on reset_seen outside the guard (mended after); levels waits for the slice; slack electrical routing crossings power ir open
15_eco,2026-12-24,80e86eb,remora_slice,eco,11.3,0,9.2,,647,5087,37500,second round on run 13's layout with 10 ps hold margin; DRT-1231 in pass 3; routing again in the session stuck at 647 markers; discarded and run 13 restored
16_signoff,2026-12-24,811fe33,remora_slice,signoff,8.1,0,4.2,,0,5070.7,37278,signoff OPEN on run 13's layout: 27 passed; slew pin _32916_/B 343.8 ps pending; mutant survivors 12 and 105 again
19_eco,2026-12-25,4ce54d6,remora_slice,eco,-1.1,-1.1,2.5,0,0,5247.7,41477,third ECO round on run 13: 258 output port buffers to BUFx12f; slew pin's driver sized up; 118 hold buffers; DRT-1231 on the first start; figures from the flow's final report
20_signoff,2026-12-25,4ce54d6,remora_slice,signoff,-7.6,-7.6,,,,5247.7,41477,stopped after its timing checks: slew row mended; punt_ready to u_punt_queue.punt_data[37] misses setup; lvs crossings equiv pass
acc_19_route,2026-12-25,93e4d06,remora_acc,final,-36.4,-58.5,10.0,0,0,1133.9,8143,M2 and M3 kept out of the channels; chain 35 lockup after a second stage; punt_ready driver buffered; 0 router markers; final timing with the run-19 slice views
acc_20_signoff,2026-12-25,93e4d06,remora_acc,signoff,-118.7,,10.4,,0,1133.9,8143,full sign-off on the run-13 slice views: FAIL; drc lvs routing crossings power pass; IR 5.67%; 525 slew pins
21_eco,2026-12-25,24d4861,remora_slice,eco,20.9,0,6.4,0,0,5250.3,41511,fourth ECO round on run 19 with a 12 ps setup margin: 2 cells resized; 34 hold buffers; figures from the flow's final report
22_signoff,2026-12-25,9cc96dc,remora_slice,signoff,16.4,0,6.4,,0,5131.3,37432,SIGNOFF PASS: 27 passed; power 73.4 mW; IR 0.95%; mutants 96.7% and 95%
acc_22_route,2026-12-25,d0808bc,remora_acc,final,-45.7,-228.7,5.5,0,0,1163.5,8299,run-21 slice views with segmented supply pins; M8/M9 straps every 5.4 um; 88 repeaters for slice 2 in the south strip; figures from the flow's final report
acc_23_route,2026-12-25,a4b0fc8,remora_acc,final,-149.9,-1087.8,10.9,0,0,1272.0,8716,results of slices 1 and 3 along the north and south strips; 492 strip repeaters; M2 and M3 out of the channels; 144 slew pins; figures from the flow's final report
acc_22_signoff,2026-12-25,feb9657,remora_acc,signoff,-45.9,,5.5,,0,1163.5,8299,SIGNOFF OPEN: 27 passed; slack and electrical open; IR 0.67% and 0.77%; levels drc lvs power pass; 361 slew pins
acc_24_grt,2026-12-25,8034467,remora_acc,grt,,,,847,,,,one BUFx12f per slice pin on the 35 broadcast nets (broadcast.tcl) and slice 0's descriptors cut in the north strip; three global routes from placement; the first failed with 847 overflow; the second and third stopped with 744 and 222 congested gcells; not in the flow
acc_25_grt,2026-12-25,8034467,remora_acc,grt,,,,576,,,,slice 0's descriptors cut in the north strip and CAP_MARGIN 10 without broadcast.tcl; global route failed with 576 overflow (M4 570); not in the flow
make_signoff_8034467,2026-12-25,8034467,remora_slice,signoff,-24.7,-24.7,0.9,0,0,5128.9,,make signoff from a clean checkout (slice steps from the clean global route of cb1fbab): one ECO round; SIGNOFF FAIL (slack electrical record); 3 slew pins up to 397 ps
make_signoff_8034467,2026-12-25,8034467,remora_acc,signoff,-151.7,,0.8,0,0,1273.1,,make signoff top on that slice's views: SIGNOFF FAIL (levels record); slack electrical open; 445 slew pins; flat timing -259.2 ps; 16461 s in all
eco2_8034467,2026-12-25,746d905,remora_slice,eco,-24.07,-24.07,,0,,,,second ECO round on the make signoff slice: 178 cells changed; 172 hold buffers; same path misses; figures from the flow's final report
make_signoff_8034467_rec,2026-12-25,f4cf354,remora_slice,signoff,-24.7,-24.7,0.9,0,0,5128.9,,the slice of make signoff judged again with its pending rows and --record: SIGNOFF OPEN; 25 passed; slack electrical open
make_signoff_8034467_rec,2026-12-25,f4cf354,remora_acc,signoff,-151.7,,0.8,0,0,1273.1,,the top of make signoff judged again with --record: SIGNOFF OPEN; 26 passed; slack electrical levels open
acc_26_mid_layers,2026-12-25,b0dbe56,remora_acc,grt,,,,34830,,,,from make signoff's 8034467 clock tree; CHANNEL_MID_LAYER_ADJUSTMENT 0.7 (M4 and M5 in the channels); GRT-0116 after two rounds; not adopted
acc_27_long_nets,2026-12-25,b0dbe56,remora_acc,grt,-1079.5,-28527,,0,,,,740 nets spanning 150 um or more on M4 to M7 in global routing; estimate at global route: 293 slew pins against 379 but long detours (punt_ready of slice 2 through 106 fF); not adopted
eco_b0dbe56,2026-12-25,b0dbe56,remora_slice,signoff,9.2,0,1.0,0,0,5130.3,,ECO with estimates corrected to the SPEF on make signoff's 8034467 slice: 86 clock pins corrected; 6 long wires buffered; setup met; 3 slew pins left (397.0 ps); SIGNOFF FAIL (slack row obsolete; record)
eco_b0dbe56_top,2026-12-25,b0dbe56,remora_acc,signoff,-152.5,,0.6,0,0,1273.1,,make signoff's 8034467 top with GDS merged again with that slice and its views: SIGNOFF FAIL (levels: slice run not PASS; record); setup -42.2 ps; 446 slew pins
eco_9c97fa3,2026-12-25,9c97fa3,remora_slice,signoff,9.8,0,6.5,0,0,5143.6,,second ECO round on eco_b0dbe56: long wires over the slew limit buffered halfway (2); SIGNOFF PASS with --record; 27 checks
30_place,2026-12-26,bdf16bb,remora_slice,place,76.6,0,11.0,0,,4328,,second floorplan: every pin on the north edge; ideal clocks; 50.4%
30_route,2026-12-26,bdf16bb,remora_slice,route,13.5,0,9.9,0,0,,,global route estimate; detailed route 0 violations
30_signoff,2026-12-26,1f14e1c,remora_slice,signoff,24.7,0,1.9,0,0,4895.2,,as routed with no ECO round: SIGNOFF PASS with --record; 28 checks; 73.18 mW
acc_30_place,2026-12-26,bdf16bb,remora_acc,place,108.5,0,,0,,1832.2,10605,second floorplan on placed slice views; 1295 runs cut by 3214 repeaters; floorplan check 56 of 56
acc_30_grt1,2026-12-26,bdf16bb,remora_acc,grt,-70.9,,15.4,0,,,,estimate with 1.35 coupling allowance: 100 slew pins; M2 and M3 carry 58% of the runs
acc_30_grt4,2026-12-26,bdf16bb,remora_acc,grt,2.2,,15.0,0,,,,M2 and M3 at 30% in strips; allowance in flow estimates; strong drivers; 1 slew pin (331.5 ps)
acc_30_route,2026-12-26,bdf16bb,remora_acc,route,54.4,0,3.3,0,0,2104.0,11783,flow SPEF on placed slice views; DRT 0 violations; 1 slew pin (336.8 ps)
acc_31_grt,2026-12-26,eebad07,remora_acc,grt,-13.3,,15.0,0,,,,on run 30's routed views; estimate with allowance and the signed SDC: 0 slew pins; slice 2 desc_data worst
acc_31_signoff,2026-12-26,1db33b5,remora_acc,signoff,29.9,0,-15.6,0,0,2221.9,5596,on run 30's views; --record run SIGNOFF FAIL (clocks: port skew row added during the run); second run SIGNOFF OPEN 27 passed; 13 slew pins SS; hold -15.6 ps FF on a port-gate scan link; port skew 238 ps; 305.5 mW
31_grt,2026-12-26,0324ad1,remora_slice,grt,0.6,,9.9,0,,,,run 30's placement; macro clock buffers beside their pins; 24 clock drivers upsized ahead of global route (halfway buffers first: hold -7.9 ps); not routed to the end
acc_34_cts,2026-12-26,0324ad1,remora_acc,cts,,,,,,,,balance trials on acc_31's placement: registers 724 ps against slices 713 to 733 ps at placement parasitics; global route -71.8 ps at slice 2 descriptors in the flow's estimate
make_signoff_0324ad1_slice,2026-12-26,0324ad1,remora_slice,signoff,16.2,0,2.3,0,0,4889,27050,clean-checkout make signoff; SIGNOFF FAIL on slew alone (23 pins SS worst 344.1 ps); own clock slew passes (52.3 ps)
make_signoff_0324ad1_acc,2026-12-26,0324ad1,remora_acc,signoff,-12.1,-28.7,2.6,0,0,2175.5,5596,clean-checkout make signoff; SIGNOFF FAIL: setup -12.1 ps res1_ready; 79 slew pins; port skew 92.2 ps; flat hold -10.6 ps func SS and -25.6 ps shift SS; 305.6 mW; IR 1.42%
32_signoff,2026-12-26,04dd671,remora_slice,signoff,23.7,0,2.9,0,0,4890.1,27050,clean run's clock tree with a 15% slew margin from global route; SIGNOFF PASS 28 checks (scratch clone without the locked limits)
acc_36,2026-12-26,57ff624,remora_acc,signoff-timing,4.2,0,3.8,0,,,,clean 0324ad1 placement + tree trim (57ff624); sign-off slack/clocks/electrical only: port skew 75.6 ps u_gate_res0; slew only the old merge's 25 punt pins; flat shift hold -8.2 SS -0.1 FF
acc_37,2026-12-26,8dc8f8e,remora_acc,signoff-timing,9.0,0,5.0,0,,,,clean 0324ad1 placement + tree trim aimed for chain gain and gate window (8dc8f8e); port skew 54.8 ps passes; flat timing passes both modes and corners
make_signoff_8dc8f8e_slice,2026-12-26,8dc8f8e,remora_slice,signoff,-2.4,-3.7,1.8,0,0,4901.9,27050,clean-checkout make signoff; SIGNOFF FAIL on setup alone (res_ready to the output store); no slew pin over; own clock slew fails (18 pins up to 83.2 ps SS)
make_signoff_8dc8f8e_acc,2026-12-26,8dc8f8e,remora_acc,signoff,-23.7,-41.7,3.5,0,0,2157.2,5513,clean-checkout make signoff; SIGNOFF FAIL: setup -23.7 ps res1_ready; port skew 62.3 ps u_gate_desc1; levels; no slew pin over; 305.4 mW; IR 1.52%; flat setup -24.2 func SS and hold -2.5 shift SS
acc_38,2026-12-26,7b826fd,remora_acc,cts,,,,,,,,clean 8dc8f8e placement; trim with BUFx2-BUFx12f tried per step: slices within -1.5..+0.5 ps of target; u_gate_desc1 -11.9 and u_gate_desc3 -7.6 take no buffer; not routed
acc_39,2026-12-26,7b826fd,remora_acc,signoff-timing,-4.9,-11.1,5.7,0,,,,"clean 8dc8f8e placement and slice views; slices 15 ps after the mean, chain resize at 45 ps slew bound; GRT -41.4; routed sign-off timing: setup -4.9 res1_ready (old views), port skew 62.4 ps u_gate_desc1"
eco7_narrow,2026-12-26,7b826fd,remora_slice,eco,,,,,,,,ECO round without port buffers and hold margin 3 on the clean 8dc8f8e slice: 34 cells 821 nets; DRT 3323/557/493/0 then DRT-0206 after 44 min; no layout
make_signoff_77834b0_slice,2026-12-26,77834b0,remora_slice,signoff,-1.7,-1.7,0.07,0,0,4908.6,27050,clean-checkout make signoff (slice layout built at 69940ff in the same clone); SIGNOFF FAIL on setup alone (one policer path); res_ready passes at the 700 ps budget; own clock slew fails (5 pins up to 69.3 ps SS)
make_signoff_77834b0_acc,2026-12-26,77834b0,remora_acc,signoff,35.4,0,5.5,0,0,2166.1,5513,clean-checkout make signoff; SIGNOFF FAIL on levels alone; port skew 55.9 ps; 305.7 mW; IR 1.52%; flat func SS setup -1.7 (slice path) others pass
eco_vt_77834b0,2026-12-26,3612640,remora_slice,signoff,6.3,0,0.07,0,0,4908.6,27050,"scratch: make eco-vt on the clean 77834b0 slice (11 cells to SLVT, views unchanged): slice SIGNOFF PASS; top re-merged and signed SIGNOFF PASS (28); flat passes all four"
make_signoff_67e134c_slice,2026-12-27,67e134c,remora_slice,signoff,6.3,0,0.07,0,0,4908.6,27050,clean-checkout make signoff with the threshold-voltage ECO stage (11 cells to SLVT): SIGNOFF PASS (28); own clock slew fails (5 pins up to 69.3 ps SS on clknet_2_1_0 of the stage-8 gated clock)
make_signoff_67e134c_acc,2026-12-27,67e134c,remora_acc,signoff,35.4,0,5.5,0,0,2166.1,5513,clean-checkout make signoff: SIGNOFF PASS (29); port skew 55.9 ps SS; 305.7 mW; IR 1.52%; flat timing passes func and shift at SS and FF; handoff 22/22
clone_trial,2026-12-27,67e134c,remora_slice,signoff,4.5,0,0.07,0,0,4901.8,27050,scratch: tree step copies the driver of clock nets with 8+ buffer loads over 44 ps (3 nets) on the 77834b0 placement; routed at 4 threads; no ECO stage; SIGNOFF PASS (28 less lock); own clock slew passes (worst 48.1 ps SS)
clone_5f8f9e1,2026-12-27,5f8f9e1,remora_slice,signoff,-3.7,-4.1,,0,,,27050,"scratch: committed driver-copy step from CTS on at 5 threads (3 nets); own clock slew passes (worst 51.5 ps SS); sign-off before the ECO stage fails slack on the policer path -3.7 ps SS; eco-vt swapped 14 cells, not judged"
make_signoff_724dad4_slice,2026-12-27,724dad4,remora_slice,signoff,5.7,0,2.6,0,0,4909.3,27050,clean-checkout make signoff with the tree step's driver copies (3 nets) and the threshold-voltage ECO stage (11 cells to SLVT): SIGNOFF PASS (28); clock slew 43.2 ps; own clock slew passes (worst 50.1 ps SS)
make_signoff_724dad4_acc,2026-12-27,724dad4,remora_acc,signoff,34.5,0,6.7,0,0,2166.4,5513,clean-checkout make signoff: SIGNOFF PASS (29); port skew 53.3 ps SS; 305.7 mW; IR 1.52%
eco_vt_inputs_1,2026-12-27,995ac61,remora_slice,signoff,14.7,0,3.1,0,0,,27050,scratch: ECO stage with input paths (76 cells to SLVT) on the second driver-copy scratch layout: SIGNOFF PASS (28 less lock); the default stage there read setup -0.46 ps (res_ready)
eco_vt_inputs_2,2026-12-27,995ac61,remora_slice,signoff,16.8,0,2.6,0,0,,27050,scratch: ECO stage with input paths (62 cells to SLVT) on the routed slice of the clean 724dad4 run: SIGNOFF PASS (28 less lock); flat timing with that run's top passes func/shift at SS/FF (func SS +23.2 ps)
ready_33,2026-12-27,bd34f47,remora_slice,final,-1.8,,-13.6,0,0,,,scratch 7 threads: result and beat registers on one clock gate each; flow's extraction: res_ready worst -0.3 ps (entry_ready pop decode); hold -13.6 ps FF on scan links into res_desc (one gated tree spread 58 ps); ECO stage swapped 0
ready_34,2026-12-27,ebc1631,remora_slice,grt,5.9,0,6.5,0,,,,"scratch 5 threads: ready bits cleared at allocation, registers on 4 and 2 gates; res_ready worst +18.4 ps (count update) in the placement estimate; stopped in detailed routing"
ready_35,2026-12-27,b705d9f,remora_slice,cts,,,,,,,,scratch 4 threads: pointer-difference counts; hold repair stopped at 20% (6505 buffers; RSZ-0060) on a tree with -195 ps hold skew
ready_36,2026-12-27,cce4db6,remora_slice,grt,,,,40,,,,scratch 6 threads (and run 35 again): 6602 hold buffers with the 30% cap; global route failed with 40 overflows at the north pin edge (GRT-0116)
acc_40,2026-12-27,1f65cfa,remora_acc,signoff,19.1,0,7.0,0,0,,,scratch 7 threads on 724dad4 slice views: top clock gates and 60 ps tree; sign-off stopped after 25 checks: port skew 78.8 ps SS FAIL; slew 331.2 ps at repeater_3594 FAIL; own clock slew 59.9 ps (flow's extraction)
acc_42,2026-12-27,64d1281,remora_acc,signoff,20.0,0,9.2,0,0,,,scratch 5 threads from acc_40's placement: gates +38 ps and slices +27 ps targets; parasitics slack clocks electrical pass; port skew 45.1 ps SS; own clock slew 48.4 ps (flow's extraction)
ready_37,2026-12-27,1896aa7,remora_slice,grt,2.2,0,4.4,0,,,,scratch from run 36's floorplan: chains by clock net inside 20 um columns; cross-clock scan links 3993 to 801; hold buffers 2459 at the tree step and 320 at global route; res_ready worst +45.2 ps and punt_ready +11.2 ps in the placement estimate
signoff_5018764,2026-12-28,5018764,remora_slice,signoff,8.6,0,2.1,0,0,20974,32825,clean-checkout make signoff 10 threads: SIGNOFF FAIL on clocks (64.8 ps at TT at 9 register clock pins) and electrical (336.1 ps at _40238_/A1); own clock slew 25 pins over 60 ps up to 100.2 ps
signoff_5018764,2026-12-28,5018764,remora_acc,place,,,,,,,,clean-checkout make signoff: detailed placement stopped on DPL-0036 (wire1487 over u_slice3); no top check ran
eco_5018764,2026-12-28,5018764,remora_slice,eco,,,,,,,,scratch 4 threads: ECO round on the routed slice of the clean run; 39 clock pins over 55 ps mended in estimate; detailed routing of 1178 nets stopped on DRT-1231 then DRT-0206
acc_43,2026-12-28,135c035,remora_acc,signoff,-1.7,,8.8,0,,,,scratch 8 threads on the clean run's slice views: with the legalization and request_out fixes; routed clean; sign-off without DRC: setup -1.7 ps SS desc2_data[15] to u_slice2 (2 endpoints); clocks crossings electrical LVS pass
slice_reach,2026-12-28,5018764,remora_slice,final,-17.9,-68.0,,0,,,,scratch 12 threads from the clean run placement: tree-step split of loads beyond 30 um on 57 nets; own clock slew 4 pins over 60 ps (worst 132.0 ps at delaybuf_2_clk/A) against 25; hold skew -226 ps; not taken in
slice_bands_try1,2026-12-28,b0089ba,remora_slice,grt,3.31,,9.84,0,,,,scratch 6 threads from the clean run of 5018764's placement: band rule (2 moved; 180 copies) and global-route upsizing; clock pins over 50 ps at global route 53 to 7 (worst 70.5 ps); descriptor input setup +73.6 ps (was +18.4)
slice_bands_v1,2026-12-28,fd66636,remora_slice,grt,2.84,,5.51,0,,,,scratch 6 threads: with the global-route driver copy (one copy; one pin left at 55.5 ps); the two earlier tries stopped on signal 11 and EST-0104
signoff_f971fed,2026-12-28,f971fed,remora_slice,signoff,11.5,,-2.4,0,0,20974,32028,clean-checkout make signoff: SIGNOFF FAIL on hold at FF (4 write-data inputs of state bank 5) and on two stale pending rows; clock slew 36.2 ps at TT; worst data pin 318.6 ps
signoff_f971fed,2026-12-28,f971fed,remora_acc,signoff,11.4,,7.7,0,0,212761,,clean-checkout make signoff: SIGNOFF FAIL on levels only; port skew 41.6 ps; own clock slew 62.7 ps at clkbuf_u_gate_res1_1/A; flat timing fails only on the slice's hold
eco_f971fed,2026-12-28,f971fed,remora_slice,eco,6.0,,5.0,,0,,,scratch 4 threads: ECO round with clock 60 ps data 330 ps setup margin 0 hold 3 ps on the routed slice of the clean run; 10 cells 238 nets; DRT-1231 twice then routed clean (flow's SPEF)
slice_hold18,2026-12-28,f971fed,remora_slice,final,4.0,0.0,6.5,0,,,,scratch 6 threads from the clean run's tree step: 18 ps hold uncertainty at the macro clock pins for global route's hold repair (488 hold buffers); routed clean (flow's SPEF); taken in 23f2f3f
acc_chains,2026-12-28,23f2f3f,remora_acc,cts,-40.4,,,,,,,scratch 8 threads from the clean run of f971fed's placement: chain pieces bounded to 66 um by more buffers; registers' mean 825.3 to 848.8 ps; stopped
acc_split,2026-12-28,23f2f3f,remora_acc,cts,-45.0,,,,,,,scratch 8 threads: chain pieces over 72 um split halfway on all six chains that had them; the same shift; stopped
acc_gate_split,2026-12-28,23f2f3f,remora_acc,signoff,2.9,,6.7,0,,,,scratch 8 threads from the clean run of f971fed's placement: only the port gates' chain pieces over 72 um split; own clock slew on the flow's SPEF within 52.9 ps (was 62.7); clk setup on the flow's SPEF at desc2_data[32] (run +8.91); signoff --only clocks,slack passes: setup +2.9 ps at SS, port skew 45.8 ps; taken in
signoff_b6f0425,2026-12-29,b6f0425,remora_slice,signoff,30.2,,-1.1,0,0,20974,32277,clean-checkout make signoff: SIGNOFF FAIL on hold at FF at 3 descriptor inputs (desc_data[126] -1.1 ps); global route's estimate read those paths 7 to 21 ps better than sign-off
signoff_b6f0425,2026-12-29,b6f0425,remora_acc,signoff,-4.9,,7.0,0,,212761,,clean-checkout make signoff: SIGNOFF FAIL on slack, electrical and levels: setup -4.9 ps at SS at desc2_data[17] into slice 2; data slew 349.9 ps at repeater_1148/A (201 um piece of a port gate's closing run); own checks pass; flat timing func SS setup -4.1 ps, shift SS hold +0.1 ps
slice_input_hold,2026-12-29,b6f0425,remora_slice,grt,2.8,,6.7,0,,,,scratch 5 threads from the clean run's tree step: registers behind the data inputs with 23 ps of hold uncertainty for global route's hold repair (573 hold buffers; 171 clock pins); worst twelve descriptor inputs +25.2 to +61.8 ps at global route; detailed routing not finished
acc_cut_beside,2026-12-29,b6f0425,remora_acc,place,,,,,,,,scratch 4 threads from the clean run's floorplan: a cut with no row point on its way takes the nearest row point within 10 um; 3631 repeaters (3617); longest piece 127.7 um at global placement (209.0 um in the run); stopped after global placement
signoff_83172ec,2026-12-29,83172ec,remora_slice,signoff,12.4,,3.6,0,0,20974,32365,clean-checkout make signoff: SIGNOFF PASS; worst descriptor input hold +5.0 ps at FF; desc_data[92] path 50 ps longer than the other descriptor inputs (three hold buffers and a BUFx2 on a long wire)
signoff_83172ec,2026-12-29,83172ec,remora_acc,signoff,-3.4,,8.4,0,0,212761,10967,clean-checkout make signoff: SIGNOFF FAIL on slack alone: setup -3.4 ps at SS at desc2_data[92] into slice 2; data slew passes (273.3 ps); port skew 55.1 ps; own checks pass; flat timing func SS setup -1.8 ps
slice_descriptor_setup,2026-12-29,83172ec,remora_slice,grt,2.8,,6.7,0,,,,scratch 4 threads from the clean run's tree step: registers behind the descriptor inputs with 70 ps more setup uncertainty for global route's setup and hold repair (129 clock pins; 18 endpoints within the margin, 8 buffers removed, 17 cells resized; 571 hold buffers)
signoff_8db0c16,2026-12-29,8db0c16,remora_slice,signoff,16.1,,2.9,0,0,20974,32355,clean-checkout make signoff: SIGNOFF PASS; least descriptor setup within the slice's budget +74.1 ps (desc_data[100]); worst descriptor hold +4.9 ps at FF
signoff_8db0c16,2026-12-29,8db0c16,remora_acc,signoff,24.5,,8.9,0,0,212761,10966,clean-checkout make signoff: SIGNOFF PASS at both levels; setup +24.5 ps at desc2_data[117]; port skew 53.7 ps; own checks pass; flat timing passes (func SS setup +16.1 ps, FF hold +2.9 ps)
