source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

set clock_wire_layer M5

load_clocked_stage 5_1_grt
estimate_parasitics -global_routing
read_clocked_constraints
set reports $::level_dir/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_2_route
time_extracted 5_2_route
report_corners 5_2_route
check_stage 1
