run,level,stage,WNS,TNS,hold,overflow,DRC,area
01_synth_service_group,service_group,synthesis,-38,,,,,2696.0
02_floorplan_service_group,service_group,floorplan,,,,,,
03_place_service_group first,service_group,placement,-7.7,-10.7,,0.099,,3158.8
03_place_service_group second,service_group,placement,-10.9,-18.3,,0.099,,2958.3
03_place_service_group third,service_group,placement,14.0,0.0,,0.099,,2951.0
03_place_service_group fourth,service_group,placement,34.5,0.0,,0.099,,2951.4
05_synth_froghopper_tsr first,froghopper_tsr,synthesis,-172,,,,,1150.7
05_synth_froghopper_tsr second,froghopper_tsr,synthesis,18,,,,,1146.6
06_early_signoff_service_group,service_group,placement,,,,,,
07_channels CHANNELS=12,service_group,placement,24.4,0.0,,0.099,,2537.6
07_channels CHANNELS=16,service_group,placement,38.3,0.0,,0.099,,2945.5
07_channels CHANNELS=20,service_group,placement,23.0,0.0,,0.099,,3332.3
07_channels CHANNELS=24,service_group,placement,38.2,0.0,,0.100,,3688.8
08_place_froghopper_tsr 1,froghopper_tsr,placement,-231.5,-930.5,,,,
08_place_froghopper_tsr 2,froghopper_tsr,placement,-255.1,-1297.9,,,,
08_place_froghopper_tsr 3,froghopper_tsr,placement,-711.0,-3800.7,,,,
08_place_froghopper_tsr 4,froghopper_tsr,placement,-266.7,-1372.4,,,,
08_place_froghopper_tsr 5,froghopper_tsr,placement,-543.2,-1572.9,,,,
08_place_froghopper_tsr 6,froghopper_tsr,placement,-907.7,-3772.0,,,,
08_place_froghopper_tsr 7,froghopper_tsr,placement,-251.8,-1030.3,,0.087,,1702.0
08_place_froghopper_tsr 8,froghopper_tsr,placement,-231.8,-963.8,,0.085,,1708.5
08_place_froghopper_tsr early sign-off,froghopper_tsr,synthesis,,,,,,
09_route_froghopper_tsr before,froghopper_tsr,placement,-115.1,-115.1,,,,1979.8
09_route_froghopper_tsr tap inverters fenced,froghopper_tsr,placement,87.6,0.0,,0.096,,1703.6
09_route_froghopper_tsr groups off the tracks,froghopper_tsr,detailed route,,,,,,
09_route_froghopper_tsr first,froghopper_tsr,placement,92.7,0.0,,0.095,,1700.4
09_route_froghopper_tsr first,froghopper_tsr,clock tree,29.9,0.0,9.7,,,1832.8
09_route_froghopper_tsr first,froghopper_tsr,global route,-1.1,-1.1,10.0,,,2379.1
09_route_froghopper_tsr first,froghopper_tsr,detailed route,22.4,0.0,9.0,,0,2379.1
09_route_froghopper_tsr first,froghopper_tsr,final,16.2,0.0,9.0,,0,2379.1
09_route_froghopper_tsr second,froghopper_tsr,placement,130.5,0.0,,0.095,,1694.6
09_route_froghopper_tsr second,froghopper_tsr,clock tree,12.2,0.0,0.6,,,1880.7
09_route_froghopper_tsr second,froghopper_tsr,global route,-4.6,-4.6,1.8,,,2322.4
09_route_froghopper_tsr second,froghopper_tsr,detailed route,-4.3,-4.3,9.7,,0,2322.4
09_route_froghopper_tsr second,froghopper_tsr,final,-4.3,-4.3,9.7,,0,2322.4
10_route_service_group first global route,service_group,global route,30.6,0.0,10.0,0,,
10_route_service_group before fixes,service_group,clock tree,41.5,0.0,10.0,,,4032.2
10_route_service_group before fixes,service_group,global route,23.1,0.0,10.0,0,,4110.1
10_route_service_group before fixes,service_group,detailed route,22.8,0.0,8.0,,0,4110.1
10_route_service_group before fixes,service_group,final,22.8,0.0,6.9,,0,4110.1
10_route_service_group,service_group,clock tree,42.0,0.0,10.0,,,4026.9
10_route_service_group,service_group,global route,21.8,0.0,10.0,0,,4113.9
10_route_service_group,service_group,detailed route,20.0,0.0,8.8,,0,4113.9
10_route_service_group,service_group,final,20.0,0.0,8.8,,0,4113.9
11_flat_timing,froghopper_tsr flat,final,-4.3,-4.3,9.2,,,
12_eco_froghopper_tsr run 09 after ECO,froghopper_tsr,detailed route,5.1,0.0,9.7,,0,
12_eco_froghopper_tsr rebuild,froghopper_tsr,clock tree,13.6,0.0,2.6,,,
12_eco_froghopper_tsr rebuild,froghopper_tsr,global route,-0.1,-0.1,5.6,,,
12_eco_froghopper_tsr rebuild,froghopper_tsr,detailed route,15.3,0.0,9.8,,0,
12_eco_froghopper_tsr rebuild,froghopper_tsr,final,14.3,0.0,9.8,,0,
13_signoff service_group,service_group,sign-off,30.5,,9.2,,0,4113.9
13_signoff froghopper_tsr,froghopper_tsr,sign-off,7.4,,9.2,,0,2303.3
13_signoff flat,froghopper_tsr flat,final,26.4,0.0,7.6,,,
14_signoff service_group,service_group,sign-off,30.5,,9.2,,0,4113.9
14_signoff froghopper_tsr,froghopper_tsr,sign-off,8.7,,8.3,,0,2373.2
14_signoff flat,froghopper_tsr flat,final,21.1,0.0,-9.1,,,
15_group_clock_balance froghopper_tsr,froghopper_tsr,ECO,10.5,,8.2,,,
15_group_clock_balance flat,froghopper_tsr flat,final,19.9,0.0,-0.2,,,
16_vias_budgets_repair service_group,service_group,sign-off slack,25.6,,2.1,,,
16_vias_budgets_repair froghopper_tsr,froghopper_tsr,sign-off slack,31.4,,9.0,,,
16_vias_budgets_repair flat,froghopper_tsr flat,final,27.3,0.0,3.3,,,
17_signoff service_group,service_group,sign-off,25.6,,2.1,,0,4125.4
17_signoff froghopper_tsr,froghopper_tsr,sign-off,31.4,,9.0,,0,1969.0
17_signoff flat,froghopper_tsr flat,final,27.3,0.0,3.3,,,
18_release service_group,service_group,sign-off,25.6,,2.1,,0,4125.4
18_release froghopper_tsr,froghopper_tsr,sign-off,31.4,,9.0,,0,1969.0
18_release flat,froghopper_tsr flat,final,27.3,0.0,3.3,,,
19_hold_buffers service_group,service_group,sign-off,21.4,0.0,8.7,,0,3900.0
19_hold_buffers froghopper_tsr,froghopper_tsr,sign-off (slack and clocks),52.4,0.0,10.6,,,
19_hold_buffers flat,froghopper_tsr flat,final,33.3,0.0,8.6,,,
20_signoff service_group,service_group,sign-off,21.4,0.0,8.7,,0,3900.0
20_signoff froghopper_tsr,froghopper_tsr,sign-off,52.4,0.0,10.6,,0,1818.4
20_signoff flat,froghopper_tsr flat,final,33.3,0.0,8.6,,,
21_release service_group,service_group,sign-off,21.4,,8.7,,0,3900.0
21_release froghopper_tsr,froghopper_tsr,sign-off,52.4,,10.6,,0,1818.4
21_release flat,froghopper_tsr flat,final,33.3,0.0,8.6,,,
24_eco service_group_eco,service_group,ECO sign-off,12.3,0.0,9.0,0,0,3964.9
24_eco froghopper_tsr_eco,froghopper_tsr,ECO sign-off,45.2,0.0,10.6,,0,1818.4
24_eco flat,froghopper_tsr flat,final,11.6,0.0,8.7,,,
25_release service_group,service_group,sign-off,21.4,,8.7,,0,3900.0
25_release froghopper_tsr,froghopper_tsr,sign-off,52.4,,10.6,,0,1818.4
25_release service_group_eco,service_group,ECO sign-off,12.3,,9.0,,0,3964.9
25_release froghopper_tsr_eco,froghopper_tsr,ECO sign-off,45.2,,10.6,,0,1818.4
25_release flat 1.1,froghopper_tsr flat,final,33.3,0.0,8.6,,,
25_release flat 1.2,froghopper_tsr flat,final,11.6,0.0,8.7,,,
26_release service_group,service_group,sign-off,21.4,,8.7,,0,3900.0
26_release froghopper_tsr,froghopper_tsr,sign-off,52.4,,10.6,,0,1818.4
26_release service_group_eco,service_group,ECO sign-off,12.3,,9.0,,0,3964.9
26_release froghopper_tsr_eco,froghopper_tsr,ECO sign-off,45.2,,10.6,,0,1818.4
26_release flat 1.1,froghopper_tsr flat,final,33.3,0.0,8.6,,,
26_release flat 1.2,froghopper_tsr flat,final,11.6,0.0,8.7,,,
27_release service_group,service_group,sign-off,21.4,,8.7,,0,3900.0
27_release froghopper_tsr,froghopper_tsr,sign-off,52.4,,10.6,,0,1818.4
27_release service_group_eco,service_group,ECO sign-off,12.3,,9.0,,0,3964.9
27_release froghopper_tsr_eco,froghopper_tsr,ECO sign-off,45.2,,10.6,,0,1818.4
27_release flat 1.1,froghopper_tsr flat,final,33.3,0.0,8.6,,,
27_release flat 1.2,froghopper_tsr flat,final,11.6,0.0,8.7,,,
28_folded_rtl service_group,service_group,sign-off,42.5,0.0,9.3,,0,3924.7
28_folded_rtl froghopper_tsr,froghopper_tsr,sign-off,37.3,0.0,11.3,,0,1902.6
28_folded_rtl flat,froghopper_tsr flat,final,19.2,0.0,3.5,,,
29_release_2_0_record service_group,service_group,sign-off,30.1,0.0,9.0,,0,4005.9
29_release_2_0_record froghopper_tsr,froghopper_tsr,sign-off,94.3,0.0,10.1,,0,1919.1
29_release_2_0_record flat,froghopper_tsr flat,final,27.5,0.0,9.1,,,
30_release_2_0 service_group,service_group,sign-off,30.1,0.0,9.0,,0,4005.9
30_release_2_0 froghopper_tsr,froghopper_tsr,sign-off,94.3,0.0,10.1,,0,1919.1
30_release_2_0 flat,froghopper_tsr flat,final,27.5,0.0,9.1,,,
31_top_clock_tree r29,froghopper_tsr,final,89.5,0.0,10.3,,,
31_top_clock_tree skew60,froghopper_tsr,final,115.4,0.0,10.0,,,
31_top_clock_tree rel12 r29 pin,froghopper_tsr,final,5.7,0.0,9.9,,,
32_release_2_1_eco_stage try 1,service_group,eco route,,,,,200,
32_release_2_1_eco_stage try 9,service_group,final,27.5,0.0,9.0,,0,4005.9
33_release_2_1_record service_group_eco,service_group,sign-off,30.1,0.0,9.1,,0,4005.9
33_release_2_1_record froghopper_tsr_eco,froghopper_tsr,sign-off,94.3,0.0,10.1,,0,1919.1
33_release_2_1_record flat,froghopper_tsr flat,final,27.5,0.0,7.4,,,
34_release_2_1 service_group,service_group,sign-off,30.1,0.0,9.0,,0,4005.9
34_release_2_1 froghopper_tsr,froghopper_tsr,sign-off,94.3,0.0,10.1,,0,1919.1
34_release_2_1 service_group_eco,service_group,sign-off,30.1,0.0,9.1,,0,4005.9
34_release_2_1 froghopper_tsr_eco,froghopper_tsr,sign-off,94.3,0.0,10.1,,0,1919.1
34_release_2_1 flat,froghopper_tsr flat,final,27.5,0.0,7.4,,,
35_test_mode_equivalence,froghopper_tsr,equivalence (v2.1 rebuilt),,,,,,
36_release_2_2 first layout service_group,service_group,sign-off,31.4,0.0,8.3,,0,3990.7
36_release_2_2 service_group,service_group,sign-off,31.5,0.0,9.0,,0,4003.8
36_release_2_2 froghopper_tsr,froghopper_tsr,sign-off,65.7,0.0,8.3,,0,1913.6
36_release_2_2 flat,froghopper_tsr flat,final,26.9,0.0,4.4,,,
37_release_2_2 service_group,service_group,sign-off,31.5,0.0,9.0,,0,4003.8
37_release_2_2 froghopper_tsr,froghopper_tsr,sign-off,65.7,0.0,8.3,,0,1913.6
37_release_2_2 flat,froghopper_tsr flat,final,26.9,0.0,4.4,,,
38_release_2_2_rebuilt service_group,service_group,sign-off,31.5,0.0,9.0,,0,4003.8
38_release_2_2_rebuilt froghopper_tsr,froghopper_tsr,sign-off,65.7,0.0,8.3,,0,1913.6
38_release_2_2_rebuilt flat,froghopper_tsr flat,final,26.9,0.0,4.4,,,
39_release_2_3 service_group,service_group,sign-off,31.5,0.0,9.0,,0,4003.8
39_release_2_3 froghopper_tsr,froghopper_tsr,sign-off,65.7,0.0,8.3,,0,1913.6
39_release_2_3 flat,froghopper_tsr flat,final,26.9,0.0,4.4,,,
