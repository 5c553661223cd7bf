source [file dirname [info script]]/setup.tcl
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set setup_margin 10              ;# ps
# Hold repair pads only the ends under this margin, which covers the estimate's error ahead of
# extraction. Against the extraction of the routed layout, hold at FF on 2,041 ends under 20 ps
# read 0.2 ps less here at the median, 3.6 ps at the 1st percentile and 10.5 ps at worst, on the
# capture registers' paths (run 19). The ECO stage mends the few ends beyond the margin.
set hold_margin 8                ;# ps

load_clocked_stage 4_cts
set reports $::level_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# The constraints come first, so that the router knows the clock nets.
estimate_parasitics -placement
read_clocked_constraints
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_routed

# REPAIR
# Each repair moves cells, so the nets that legalization touched are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_both
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose

save_stage 5_1_grt

estimate_parasitics -global_routing
report_corners 5_1_grt
check_stage 1
