source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

set clock_wire_layer M5

load_clocked_stage 6_1_fill
save_stage 6_final
set fillers [lsort -unique [lmap inst [instances_of FILLER*] { [$inst getMaster] getName }]]
write_verilog -remove_cells [concat $::env(TAP_CELL) $fillers] $::level_dir/6_final.v

# EXTRACTION
# The database is saved first, because extraction drops the router's patches.
time_extracted 6_final
read_clocked_constraints
report_corners 6_final
report_clock_latency -digits 1
check_stage 1
