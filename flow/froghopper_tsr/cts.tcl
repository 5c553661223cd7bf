source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

set clock_wire_layer M5
set max_clock_skew 30            ;# ps
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps
set group_hold_uncertainty 33    ;# ps
set aclk_buffer BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)
set aclk_step 10                 ;# ps, half a chain buffer's delay at SS
set max_aclk_chain 40

load_clocked_stage 3_place
read_constraints $::env(SDC_FILE)

# PORT BUFFERS
buffer_bare_outputs $::env(PORT_BUFFER_CELL)
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# The groups' views carry their own tree as insertion delay, which the builder balances, so
# each group's clock pin is reached early by that much.
set tree_buffers [lmap size {4 8 12 16f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]
set tree_options [list -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -apply_ndr none]
flow_hook tree_options
clock_tree_synthesis {*}$tree_options
detailed_placement
estimate_parasitics -placement

# ACLK INSERTION
# aclk gets the insertion delay of the top's clk registers, which the groups' offset makes
# late, so the paths between the bridge and the ring master need no hold buffers. Buffers are
# chained at the root of its tree until its mean arrival at SS reaches that of clk.
set ::clock_tree_built 1
set clk_mean [mean_clock_arrival clk slow]
set root [[lindex [get_pins -of_objects [get_nets -of_objects [get_ports aclk]] -filter "direction == input"] 0] instance]
set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
lassign [[[block] findInst [get_full_name $root]] getLocation] root_x root_y
set chain 0
while {[mean_clock_arrival aclk slow] < $clk_mean - $aclk_step} {
    if {$chain >= $max_aclk_chain} {
        error "aclk: $chain buffers leave it [format %.1f [expr {$clk_mean - [mean_clock_arrival aclk slow]}]] ps early"
    }
    set buffer [insert_buffer -buffer_cell $aclk_buffer -net $root_net -buffer_name aclk_delay \
        -net_name aclk_delay -location [list [um $root_x] [um $root_y]]]
    set root_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    estimate_parasitics -placement
    incr chain
}
detailed_placement
estimate_parasitics -placement
puts [format "aclk: %d buffers, mean arrival %.1f ps against %.1f ps of clk" $chain \
    [mean_clock_arrival aclk slow] $clk_mean]
report_clock_latency -digits 1

# PORT BUDGETS
read_clocked_constraints
estimate_parasitics -placement
report_corners 4_1_tree

# REPAIR
repair_design
guard_group_hold
repair_both
detailed_placement
check_placement -verbose

save_stage 4_cts
save_netlist 4_cts

estimate_parasitics -placement
report_corners 4_cts
report_clock_latency -digits 1
check_stage 1
