source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

set clock_wire_layer M5
set max_clock_skew 30            ;# ps
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps
set ingress_clock_offset 40      ;# ps at FF, ingress capture registers ahead of the mean
set aclk_buffer BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)
set aclk_step 10                 ;# ps, half a chain buffer's delay at SS
set max_aclk_chain 40
set group_step 5                 ;# ps, on the mean of SS and FF
set max_group_chain 6
set group_delay_cells [lmap size {2 3 4 5 6f 8 12f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]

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
lift_spare_flops
clock_tree_synthesis {*}$tree_options
hang_spare_flops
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

# CLOCK SCHEDULE
# The ingress registers run ahead of the mean by the offset that the plan derives
# (Froghopper-TSR plan, Clock schedule), and the scan chains of each clock follow the finished
# tree.
read_clocked_constraints
estimate_parasitics -placement

# GROUP CLOCK BALANCE
# The tree builder balances the groups on the views' latest register, which the partition's
# planned offsets leave 26 to 31 ps behind its mean (run 19). Early groups are brought within
# the step on the builder's estimate by buffers after their leaf, so that hold repair sees the
# planned clocks. Global routing and the ECO stage balance them again on their own wires.
measure_top_mean $ingress_pins
foreach group [lsort -dictionary [lmap inst [instances_of service_group] { $inst getName }]] {
    set before [group_offsets $group]
    set added [delay_group $group 0.0 $group_step $max_group_chain $group_delay_cells placement]
    puts [format "clock: %s offset SS %.1f FF %.1f ps, %d buffers, now SS %.1f FF %.1f ps" $group \
        {*}$before [llength $added] {*}[group_offsets $group]]
}
detailed_placement
estimate_parasitics -placement

# INGRESS AND SCAN
set ingress [port_capture_registers $ingress_pins]
advance_clock_pins $ingress CLK clk $ingress_clock_offset ingress_clock
set by_clock {}
foreach flop [chain_flops] {
    dict lappend by_clock [clock_port $flop] $flop
}
set aclk_chains [expr {int(ceil([llength [dict get $by_clock aclk]] / double($scan_chain_longest)))}]
set clk_chains [expr {$top_scan_chains - $aclk_chains}]
restitch_scan_chains [dict get $by_clock clk] clk $clk_chains $scan_in_format $scan_out_format $top_scan_first
restitch_scan_chains [dict get $by_clock aclk] aclk $aclk_chains $scan_in_format $scan_out_format \
    [expr {$top_scan_first + $clk_chains}]
global_connect
detailed_placement
route_trunks_wide clk

# PORT BUDGETS
read_clocked_constraints
estimate_parasitics -placement
report_clock_offsets $ingress CLK clk ingress 0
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
report_clock_latency -digits 1
check_stage 1
