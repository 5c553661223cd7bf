source [file dirname [info script]]/setup.tcl

load_stage 3_1_global
estimate_parasitics -placement

# REPAIR
# The long hops along the west strip are repaired twice. The first round's repeaters can land
# in a fence or over a group and be legalized far from the wire, so the second round mends
# what legalization broke.
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement

# SPARE CELLS
# The groups go into the gaps that legalization left, so that the registers, and the clock
# tree built on them, stay where they are without spares.
source $here/../lib/spares.tcl
check_placement -verbose

save_stage 3_place
save_netlist 3_place

# REPORTS
estimate_parasitics -placement
set reports $::level_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
flow_hook place_reports
check_stage 1
