source [file dirname [info script]]/setup.tcl

load_stage 2_floorplan

# PORT BUFFERS
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains [chain_flops] $scan_chains $scan_chain_longest \
    $scan_in_format $scan_out_format
global_connect

save_stage 3_1_global
save_netlist 3_1_global
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
check_stage 0
