source [file dirname [info script]]/setup.tcl
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set max_clock_skew 30           ;# ps
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps, for the top's flat timing, which reads block hold 4 to 6 ps worse
set macro_clock_offset 40        ;# ps at FF, ahead of the registers' mean
# A level up can put a macro 61 ps ahead at SS for 30 ps at FF, where the clock tree check
# allows 48.8 ps (run 36).
set macro_clock_most 30          ;# ps at SS, estimated before routing, which read up to 15 ps low
set capture_clock_offset 30      ;# ps at FF, bus and ring capture registers

load_clocked_stage 3_place
read_constraints $::env(SDC_FILE)

# PORT BUFFERS
buffer_bare_outputs $::env(PORT_BUFFER_CELL)
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The bound on skew keeps the port registers near the mean arrival that the port budgets count
# from.
set tree_buffers [lmap size {4 8 12 16f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]
set tree_options [list -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -apply_ndr none]
flow_hook tree_options
lift_spare_flops
clock_tree_synthesis {*}$tree_options
hang_spare_flops
detailed_placement
read_clocked_constraints
estimate_parasitics -placement

# CLOCK SCHEDULE
# Macros and the registers that capture the bus and the ring run ahead of the mean, by the
# offsets that the plan derives (Froghopper-TSR plan, Clock schedule), and the scan chains
# follow the finished tree.
set macros [instances_of fakeram*]
advance_clock_pins $macros clk clk $macro_clock_offset macro_clock
read_clocked_constraints
limit_clock_lead $macros clk clk macro_clock $macro_clock_most
set capture [port_capture_registers {bus_* ring_in_flit*}]
advance_clock_pins $capture CLK clk $capture_clock_offset capture_clock
restitch_scan_chains [chain_flops] clk $scan_chains $scan_in_format $scan_out_format
global_connect
detailed_placement

# PORT BUDGETS
read_clocked_constraints
estimate_parasitics -placement
report_clock_offsets $macros clk clk macros
report_clock_offsets $capture CLK clk "bus and ring capture" 0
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
