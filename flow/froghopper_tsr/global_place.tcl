source [file dirname [info script]]/setup.tcl

load_stage 2_floorplan

# PORT BUFFERS
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

# GLOBAL PLACEMENT
# The placer's own buffering is kept off. It strung repeaters for the ring and spine along
# places that the fences later moved, so wires ran back and forth, and the repair after
# legalization buffers them afresh.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
# Chains never mix clocks, so the aclk flops get chains of their own and clk takes the rest.
set by_clock {}
foreach flop [chain_flops] {
    dict lappend by_clock [clock_port $flop] $flop
}
foreach clock [dict keys $by_clock] {
    if {$clock ni {clk aclk}} {
        error "scan: [llength [dict get $by_clock $clock]] flops are clocked from '$clock', not clk or aclk"
    }
    puts "scan: [llength [dict get $by_clock $clock]] flops on $clock"
}
set aclk_chains [expr {int(ceil([llength [dict get $by_clock aclk]] / double($scan_chain_longest)))}]
set clk_chains [expr {$top_scan_chains - $aclk_chains}]
stitch_scan_chains [dict get $by_clock clk] $clk_chains $scan_chain_longest $scan_in_format $scan_out_format \
    $top_scan_first
stitch_scan_chains [dict get $by_clock aclk] $aclk_chains $scan_chain_longest $scan_in_format $scan_out_format \
    [expr {$top_scan_first + $clk_chains}]
global_connect

save_stage 3_1_global
save_netlist 3_1_global
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
check_stage 0
