name,figure,value
froghopper_tsr,bench_cycles,25159
froghopper_tsr,bench_cycles_per_packet,12
froghopper_tsr,bench_cycles_per_packet_one_link,12
froghopper_tsr,bench_header_to_word0_cycles,26
froghopper_tsr,cell_area_um2,1919.11
froghopper_tsr,core_area_um2,189744
froghopper_tsr,die_area_um2,192269
froghopper_tsr,excepted_endpoints,1190
froghopper_tsr,exceptions,9
froghopper_tsr,hold_slack_ns,0.007929
froghopper_tsr,max_delays_ns,10.9766
froghopper_tsr,period_ns,0.976562
froghopper_tsr,power_mw,342.617
froghopper_tsr,setup_slack_ns,0.065704
froghopper_tsr,synth_cells,7249
froghopper_tsr,timed_endpoints,16386
froghopper_tsr,wire_length_um,362202
froghopper_tsr_eco,bench_cycles,18101
froghopper_tsr_eco,bench_cycles_per_packet,12
froghopper_tsr_eco,bench_header_to_word0_cycles,26
froghopper_tsr_eco,cell_area_um2,1919.11
froghopper_tsr_eco,core_area_um2,189744
froghopper_tsr_eco,die_area_um2,192269
froghopper_tsr_eco,excepted_endpoints,1186
froghopper_tsr_eco,exceptions,9
froghopper_tsr_eco,hold_slack_ns,0.010136
froghopper_tsr_eco,max_delays_ns,10.9766
froghopper_tsr_eco,period_ns,0.976562
froghopper_tsr_eco,power_mw,341.565
froghopper_tsr_eco,setup_slack_ns,0.094279
froghopper_tsr_eco,synth_cells,7249
froghopper_tsr_eco,timed_endpoints,16386
froghopper_tsr_eco,wire_length_um,305013
service_group,bench_cycles,25159
service_group,bench_cycles_per_packet,12
service_group,bench_cycles_per_packet_one_link,12
service_group,bench_header_to_word0_cycles,26
service_group,cell_area_um2,4005.94
service_group,core_area_um2,18835.8
service_group,die_area_um2,19445.6
service_group,excepted_endpoints,0
service_group,exceptions,2
service_group,hold_slack_ns,0.008965
service_group,period_ns,0.976562
service_group,power_mw,41.8571
service_group,setup_slack_ns,0.030114
service_group,synth_cells,19276
service_group,timed_endpoints,24712
service_group,wire_length_um,216253
service_group_eco,bench_cycles,18101
service_group_eco,bench_cycles_per_packet,12
service_group_eco,bench_header_to_word0_cycles,26
service_group_eco,cell_area_um2,3964.9
service_group_eco,core_area_um2,18835.8
service_group_eco,die_area_um2,19445.6
service_group_eco,excepted_endpoints,0
service_group_eco,exceptions,2
service_group_eco,hold_slack_ns,0.008988
service_group_eco,period_ns,0.976562
service_group_eco,power_mw,41.7419
service_group_eco,setup_slack_ns,0.01232
service_group_eco,synth_cells,19603
service_group_eco,timed_endpoints,24998
service_group_eco,wire_length_um,218447
