run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane_gp_01,lane,global placement,-25.4,-85.4,15.3,0.0998,n/a,5180.9,31864
top_gp_01,top,global placement,14.9,0.0,39.9,0.0995,n/a,2913.3,20890
lane_equivalence_01,lane,equivalence after global placement,n/a,n/a,n/a,n/a,n/a,5180.9,31864
netsim_scan_01,lane and top,scan shift simulation of placed and routed netlists,n/a,n/a,n/a,n/a,n/a,n/a,n/a
netsim_reset_01,lane and top,four-state reset simulation of RTL and netlists,n/a,n/a,n/a,n/a,n/a,n/a,n/a
netsim_rate_01,lane,rate switch and trigger latency simulation of placed and routed netlists,n/a,n/a,n/a,n/a,n/a,n/a,n/a
netsim_reset_02,lane,four-state reset simulation after forcing the mux select from rxclk_f,n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff_flat_01,lanes under top,flat timing of the routed lanes under the top after global route,7.5,0.0,-34.2,n/a,n/a,n/a,n/a
signoff_clocks_01,lane,word clock trees of the routed lane,n/a,n/a,n/a,n/a,n/a,n/a,30778
signoff_layout_01,lane and top,routed lane and top after global route against the floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
lane_cts_01,lane,clock tree,-43.1,-55.2,-228.9,n/a,n/a,n/a,n/a
lane_cts_02,lane,global route,-335.2,-45605.6,10.0,n/a,n/a,n/a,n/a
top_cts_01,top,global route,-171.7,-36503.3,-42.1,2706,n/a,n/a,n/a
top_grt_01,top,global route,-39.5,-28389.1,10.1,4602,n/a,n/a,n/a
top_grt_02,top,global route,-58.9,-3504.7,10.1,97,n/a,n/a,n/a
top_route_01,top,detailed route,-10.6,-20.8,9.2,98,5375,n/a,n/a
lane_route_01,lane,final,38.5,0.0,7.1,0,0,5193,n/a
lane_route_02,lane,final,48.7,0.0,8.2,0,0,5204,30778
lane_hold_01,lane,final,58.6,0.0,-42.1,0,0,n/a,n/a
lane_route_03,lane,final,66.4,0.0,6.9,1,0,5378,32347
lane_route_04,lane,final,83.4,0.0,6.9,1,0,5375,32485
top_route_02,top,detailed route,26.9,0.0,13.1,484,12797,n/a,n/a
top_route_03,top,detailed route,26.9,0.0,9.9,484,0,n/a,n/a
top_route_04,top,final,17.2,0.0,-72.6,n/a,0,3817,30003
top_route_05,top,final,12.1,0.0,-12.9,0,0,3856,30529
top_route_06,top,final,13.2,0.0,5.7,3,0,3904,30886
top_route_07,top,final,-110.1,-391.4,11.0,3,0,3915,30788
top_route_08,top,final,25.8,0.0,10.9,3,0,3915,30788
top_pdn_01,top,final,33.0,0.0,13.2,5,0,3844,30266
slot_count_01,top,synthesis at four and eight slots,n/a,n/a,n/a,n/a,n/a,n/a,12602
mutants_01,lane and top,mutant check of both benches,n/a,n/a,n/a,n/a,n/a,n/a,n/a
mutants_02,lane and top,mutant check after the better tests,n/a,n/a,n/a,n/a,n/a,n/a,n/a
lane_signoff_01,lane,whole sign-off,65.2,0.0,4.9,n/a,0,5329.2,25161
top_signoff_01,top,whole sign-off,25.9,0.0,10.4,n/a,24,3773.6,12562
signoff_checks_02,lanes under top,own checks on the final layouts,32.9,0.0,0.9,n/a,n/a,n/a,n/a
eco_01,lane and top,ECO stage on routed and test databases,n/a,n/a,n/a,n/a,0,n/a,n/a
netsim_rate_02,top,rate switch simulation of the routed top with eight routed lanes,n/a,n/a,n/a,n/a,n/a,n/a,n/a
floorplan_01,lane and top,floorplan at the frozen RTL,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top_grt_03,top,global route without rows in the port strip,n/a,n/a,n/a,152780,n/a,n/a,n/a
top_route_09,top,detailed route without a north strip,n/a,n/a,n/a,18,169,n/a,n/a
top_route_11,top,detailed route with a 1.62 um north strip,n/a,n/a,n/a,6,330,n/a,n/a
top_route_10,top,final after ECO,28.1,0.0,12.2,10,0,4119.8,n/a
mutants_03,top,mutant check after the faster top bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top_route_12,top,detailed route with the north M6 straps,n/a,n/a,n/a,n/a,217,n/a,n/a
top_route_13,top,final after ECO and SLVT swap,15.2,0.0,10.9,n/a,0,n/a,n/a
lane_signoff_02,lane,whole sign-off,65.2,0.0,4.9,n/a,0,5329.2,25161
top_signoff_04,top,whole sign-off,19.8,0.0,11.3,n/a,0,3963.4,12562
eco_02,top,SLVT step of the ECO stage and its failing cases,n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff_clean_01,lane and top,make signoff from a clean checkout,19.8,0.0,0.8,n/a,0,n/a,213850
release_01,lane and top,signoff run --release on the clean build,19.8,0.0,4.9,n/a,0,n/a,213850
signoff_clean_02,lane and top,make signoff from a clean checkout,19.8,0.0,0.8,n/a,0,n/a,213850
eco_change_01,top,release 1.1 change on release 1.0's final database,13.1,0.0,10.9,n/a,0,3965.1,12577
eco_whole_02,top,release 1.1 whole sign-off with figures recorded,19.8,0.0,11.3,n/a,0,3965.1,12577
signoff_clean_03,lane and tops,make signoff of release 1.1 from a clean checkout,19.8,0.0,0.8,n/a,0,n/a,213865
release_02,lane and top 1.1,signoff run --release on the clean build,19.8,0.0,11.3,n/a,0,3965.1,12577
spare_change_01,lane,release 1.2 spares on release 1.0's final lane,4.3,0.0,3.3,n/a,0,5362.5,25161
spare_change_01,top,release 1.2 spares and scan swap on release 1.1's final top,13.0,0.0,10.9,n/a,0,4011.1,12577
signoff_clean_04,lane and top 1.2,make signoff of release 1.2 from a clean checkout,19.8,0.0,0.8,n/a,0,n/a,213865
release_03,lane and top 1.2,signoff run --release on the clean build,19.8,0.0,11.3,n/a,0,4011.1,12577
metal_change_01,lane,release 1.3 metal-only change from spares on release 1.2's final lane,4.3,0.0,3.3,n/a,0,5362.5,25161
metal_change_01,top,release 1.3 metal-only change from spares on release 1.2's final top,13.0,0.0,10.9,n/a,0,4011.1,12577
signoff_clean_05,lane and top 1.3,make signoff of release 1.3 from a clean checkout,19.8,0.0,0.8,n/a,0,n/a,213865
release_04,lane and top 1.3,signoff run --release on the clean build,19.8,0.0,11.3,n/a,0,4011.1,12577
release_05,lane and top 1.3,make handoff with the SDC writer on both corners,n/a,n/a,n/a,n/a,n/a,n/a,n/a
power_01,lane and top 1.3,power by unit from the sign-off runs of signoff_clean_05,n/a,n/a,n/a,n/a,n/a,n/a,n/a
power_gating_01,lane,release 2.0 laid out with accumulator clock gates and spares,29.5,0.0,5.7,n/a,0,5400.7,25562
power_gating_01,top,release 2.0 top laid out against the lane before its spares,16.7,0.0,7.3,n/a,0,4010.9,12536
signoff_clean_06,lane 2.0,make signoff of release 2.0 from a clean checkout,29.5,0.0,5.7,n/a,0,5400.7,25562
signoff_clean_06,top 2.0,make signoff of release 2.0 from a clean checkout (top open on mutants),16.7,0.0,7.3,n/a,0,4010.9,12536
release_06,lane 2.0,signoff run --release on the clean build and make handoff of release 2.0,29.5,0.0,5.7,n/a,0,5400.7,25562
signoff_clean_06,lane and top 1.0 to 1.3,make signoff-earlier on the clean build of release 2.0,19.8,0.0,4.9,n/a,0,n/a,n/a
mutants_04,top 2.0,tests tried on the survivors of the top's general mutant draw (none added),n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff_clean_07,lane 2.0,make signoff of release 2.0 from a clean checkout of 62d38dc,29.5,0.0,5.7,n/a,0,5400.7,25562
signoff_clean_07,top 2.0,make signoff of release 2.0 from a clean checkout of 62d38dc (top open on mutants),16.7,0.0,7.3,n/a,0,4010.9,12536
release_07,lane 2.0,signoff run --release on the clean build of 62d38dc and make handoff of release 2.0,29.5,0.0,5.7,n/a,0,5400.7,25562
grade_place_01,lane 3.0,release 3.0's first layout at the grade's clocks with release 2.0's settings,39.4,0.0,6.9,n/a,0,5418.0,25670
grade_place_01,top 3.0,release 3.0's first layout at the grade's clocks against the lane before its spares,22.5,0.0,9.9,n/a,0,3967.1,12593
grade_signoff_01,lane 3.0,signoff run with the grade's bench on the working build (SIGNOFF PASS),39.4,0.0,6.9,n/a,0,5418.0,25670
grade_signoff_01,top 3.0,signoff runs in parts with the grade's bench on the working build,22.5,0.0,9.9,n/a,0,3967.1,12593
grade_release_01,lane 3.0,signoff run --release and make handoff of release 3.0 on the working build,39.4,0.0,6.9,n/a,0,5418.0,25670
grade_resets_01,lane 3.0,the reset mend laid out and signed off with the gating checks timed (SIGNOFF PASS),37.0,0.0,4.5,n/a,0,5453.1,25907
grade_resets_01,top 3.0,the reset mend laid out at release 2.0's core height and signed off (SIGNOFF OPEN on the general mutant draw),22.5,0.0,9.1,n/a,0,4064.5,12605
grade_resets_02,lane 3.0,the reset data mend laid out and signed off (SIGNOFF PASS),19.0,0.0,5.6,n/a,0,5416.5,25673
grade_resets_02,top 3.0,the reset data mend laid out and signed off (SIGNOFF OPEN on the general mutant draw),8.7,0.0,3.7,n/a,0,4129.0,12631
grade_resets_03,lane 3.0,the snapshot mask and the scan chain ends laid out and signed off (SIGNOFF PASS),30.3,0.0,6.9,n/a,0,5380.5,25971
grade_resets_03,top 3.0,the snapshot mask laid out and signed off (SIGNOFF OPEN on the general mutant draw),4.4,0.0,3.0,n/a,0,4063.0,12631
