source [file dirname [info script]]/setup.tcl
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set max_clock_skew 30           ;# ps
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps, for the top's flat timing, which reads block hold 4 to 6 ps worse

load_clocked_stage 3_place
read_constraints $::env(SDC_FILE)

# PORT BUFFERS
buffer_bare_outputs $::env(PORT_BUFFER_CELL)
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The bound on skew keeps the port registers near the mean arrival that the port budgets count
# from. The macros' clock pins stay where the tree puts them, since their arrival came out
# within a few ps of the registers' mean at both corners, and need no move by hand.
set tree_buffers [lmap size {4 8 12 16f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]
set tree_options [list -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -apply_ndr none]
flow_hook tree_options
clock_tree_synthesis {*}$tree_options
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
read_clocked_constraints
estimate_parasitics -placement
report_corners 4_1_tree

# REPAIR
repair_design
repair_both
detailed_placement
check_placement -verbose

save_stage 4_cts
save_netlist 4_cts

estimate_parasitics -placement
report_corners 4_cts
check_stage 1
