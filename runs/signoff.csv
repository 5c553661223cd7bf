name,figure,value
service_group,bench_cycles,18101
service_group,bench_cycles_per_packet,12
service_group,bench_header_to_word0_cycles,26
service_group,cell_area_um2,4113.94
service_group,core_area_um2,18835.8
service_group,die_area_um2,19445.6
service_group,excepted_endpoints,0
service_group,exceptions,2
service_group,hold_slack_ns,0.00919
service_group,period_ns,0.976562
service_group,power_mw,41.6247
service_group,setup_slack_ns,0.030479
service_group,synth_cells,19668
service_group,timed_endpoints,24504
service_group,wire_length_um,206213
