source [file dirname [info script]]/setup.tcl
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set eco_hold_margin 9.0   ;# ps at FF; flat timing reads hold inside a group up to 6 ps worse

load_clocked_stage 5_2_route
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_dir/5_2_route.spef
}
read_clocked_constraints
set reports $::level_dir/reports
file mkdir $reports
report_corners 5_3_before

# HOLD ON THE EXTRACTION
# Hold repair at global route keeps a margin for the estimate's error, and the few endpoints
# that the extraction puts under this margin are mended here.
save_stage 5_3_eco
file copy -force $::level_dir/5_2_route.spef $::level_dir/5_3_eco.spef
repair_hold_on_extraction 5_3_eco $eco_hold_margin $reports
report_corners 5_3_eco
check_stage 1
