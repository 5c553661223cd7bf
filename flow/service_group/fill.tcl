source [file dirname [info script]]/setup.tcl
source $here/../lib/clocked.tcl

set clock_wire_layer M5

load_clocked_stage 5_3_eco

# FILLERS
# Plain fillers only, since decap cells added after routing can break spacing to the wires.
# Each threshold flavour has its own implant, so every flavour's fillers are offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 6_1_fill
estimate_parasitics -placement
read_clocked_constraints
check_stage 1
