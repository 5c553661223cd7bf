source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

set clock_wire_layer M5
set setup_margin 10              ;# ps
# Hold repair pads only the ends under this margin, which must cover the estimate's error
# ahead of extraction: with vias extracted, hold at FF read up to 12 ps less than here (run 15).
set hold_margin 15               ;# ps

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

# GROUP CLOCK BALANCE
# From the tree's estimate to global routing the top's registers came 23 ps later at FF and the
# middle groups hardly at all. Hold repair then padded the paths into groups against clocks that
# the ECO stage moved, and u_group_0's scan inputs missed hold at FF by 5.8 ps (run 19). Early
# groups are balanced again here, ahead of hold repair.
set group_step 5                 ;# ps, on the mean of SS and FF
set max_group_chain 6
set group_delay_cells [lmap size {2 3 4 5 6f 8 12f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]
measure_top_mean $ingress_pins
global_route -start_incremental
foreach group [lsort -dictionary [lmap inst [instances_of service_group] { $inst getName }]] {
    set before [group_offsets $group]
    set added [delay_group $group 0.0 $group_step $max_group_chain $group_delay_cells global_routing]
    puts [format "clock: %s offset SS %.1f FF %.1f ps, %d buffers, now SS %.1f FF %.1f ps" $group \
        {*}$before [llength $added] {*}[group_offsets $group]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_balance.rpt
estimate_parasitics -global_routing

# REPAIR
flow_hook route_repair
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
write_guides $::level_dir/5_1_grt.guide

estimate_parasitics -global_routing
report_corners 5_1_grt
check_stage 1
