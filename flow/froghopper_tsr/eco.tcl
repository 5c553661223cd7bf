source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

# ECO ON THE ROUTED TOP
# Two edits on extracted wires, routed together: delay buffers in front of the groups' clock
# pins, and hold buffers taken out of paths that miss the setup target. Nothing else in the
# layout is touched.

set clock_wire_layer M5
set setup_target 20.0   ;# ps of setup slack at SS that each endpoint is brought up to
set hold_keep 30.0      ;# ps of hold slack at FF that every path through a removed buffer keeps
set eco_hold_margin 10.0 ;# ps of hold slack at FF that each endpoint is brought up to

load_clocked_stage 5_2_route
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_dir/5_2_route.spef
}
read_clocked_constraints
set reports $::level_dir/reports
file mkdir $reports
report_corners 5_3_before

# Times from the timer are in seconds; the limits above are in ps.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# A buffer's delay on the worst path through it at a corner, and that path's slack.
proc through_buffer {inst side corner} {
    set output [get_pins [$inst getName]/Y]
    set ends [find_timing_paths -path_delay $side -scenes $corner -through $output]
    if {[llength $ends] == 0} {
        error "eco: no $side path through [$inst getName] at $corner"
    }
    set end [lindex $ends 0]
    set arrival {}
    foreach point [$end points] {
        dict set arrival [get_full_name [$point pin]] [$point arrival]
    }
    set name [$inst getName]
    if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} {
        error "eco: the $side path through $name at $corner does not pass its A pin"
    }
    return [list [ps [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]] [ps [$end slack]]]
}

# Hold buffers are the instances that hold repair named hold*, with one input and one output.
# A buffer that drives a port stays, since the port's net would otherwise reach into the logic.
proc is_hold_buffer {inst} {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[llength [[[$inst findITerm Y] getNet] getBTerms]] == 0}]
}

# Joins a buffer's loads to its input net and removes it. Returns the input net.
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
        error "eco: [$inst getName] drives a port"
    }
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $inst} continue
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

# GROUP CLOCK BALANCE
# The tree builder balances each group's clock pin plus its view's insertion against the top's
# own registers, on wires estimated on M5. Routed, the top's leaf nets come out slower than the
# trunks to the groups, and the groups' registers sat 10 to 30 ps ahead of the top's at SS
# (run 14). The groups hold most of the chip's registers, so their mean is the chip's mean
# clock arrival, which the port budgets count from, and the ingress registers then sat late
# against it. Buffers are chained after each group's leaf driver until the group lies within
# 10 ps of the top's other clk registers, on the mean of SS and FF. Each buffer takes the size
# that brings the group nearest at both corners. A late group is left as it is, and the clock
# tree check holds it to its limit.
set balance_cells [lmap size {2 3 4 5 6f 8 12f} { string cat BUFx$size _ASAP7_75t_ $::env(PRIMARY_TAG) }]
set balance_step 10.0   ;# ps
set max_balance_chain 6

measure_top_mean {ing0_* ing1_*}
global_route -start_incremental
set balanced {}
set balance_nets {}
set groups [lsort -dictionary [lmap inst [instances_of service_group] { $inst getName }]]
foreach group $groups {
    set before [group_offsets $group]
    set net [[[block] findITerm $group/clk] getNet]
    set added [delay_group $group 0.0 $balance_step $max_balance_chain $balance_cells {}]
    if {[llength $added]} {
        dict set balanced $group $added
        lappend balance_nets $net
    }
    puts [format "eco: %s offset SS %.1f FF %.1f ps, %d buffers, now SS %.1f FF %.1f ps" $group {*}$before \
        [llength $added] {*}[group_offsets $group]]
}

# ACLK BALANCE
# The aclk chain matches the top's clk registers at SS on estimated wires. Routed, the bridge
# came out 5 ps ahead of the ring master at SS and 20 ps at FF on this extraction, and 37 and
# 46 ps in flat timing on the sign-off's (run 16). Buffers are chained at aclk's root in the
# same way, against the ring master's registers.
proc balance_gap {offsets} {
    expr {(abs([lindex $offsets 0]) + abs([lindex $offsets 1])) / 2}
}

proc mean_arrival {pins corner clock} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner $clock }]] / [llength $pins]}
}

proc clock_pins_of {clock pattern} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "eco: no $clock registers match $pattern"
    }
    return $pins
}

set bridge_pins [clock_pins_of aclk u_bridge.*]
set master_pins [clock_pins_of clk u_ring_master.*]
proc bridge_offsets {} {
    lmap corner {slow fast} {
        expr {[mean_arrival $::bridge_pins $corner aclk] - [mean_arrival $::master_pins $corner clk]}
    }
}

set before [bridge_offsets]
set chain 0
while {[tcl::mathop::+ {*}[bridge_offsets]] / 2 < -$balance_step} {
    if {$chain >= $max_balance_chain} {
        error "eco: aclk stays early after $chain buffers: [bridge_offsets] ps"
    }
    set net [[[block] findBTerm aclk] getNet]
    set root [lindex [lmap pin [$net getITerms] { $pin getInst }] 0]
    lassign [$root getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $balance_cells 0] -net [get_nets [$net getName]] \
        -buffer_name aclk_balance -net_name aclk_balance -location [list [um $x] [um $y]]]
    set best {}
    foreach cell $balance_cells {
        replace_cell $buffer $cell
        set gap [balance_gap [bridge_offsets]]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $cell $gap]
        }
    }
    replace_cell $buffer [lindex $best 0]
    dict lappend balanced aclk $buffer
    lappend balance_nets $net
    incr chain
}
puts [format "eco: aclk at the bridge against clk at the ring master SS %.1f FF %.1f ps, %d buffers, now SS %.1f FF %.1f ps" \
    {*}$before $chain {*}[bridge_offsets]]

# SELECTION
# Hold repair at global route padded the bridge's aclk-to-clk crossings into the ring master
# against estimated wires, and after detailed routing one of them missed setup at SS by 4.3 ps
# while its hold at FF had 102 ps to spare. Hold buffers are taken out of such paths, nearest
# the endpoint first, only as far as hold at FF keeps its margin.
# Each endpoint short of the target gives up hold buffers from its worst path, nearest the
# endpoint first. A buffer goes only if the worst hold path through it, less the FF delay
# already taken from this endpoint's path and its own, keeps the margin.
set chosen {}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target]
foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    set gained 0.0
    set lost 0.0
    set taken {}
    foreach point [lreverse [$end points]] {
        if {$slack + $gained >= $setup_target} break
        set pin [$point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [[block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![is_hold_buffer $inst] || [dict exists $chosen [$inst getName]]} continue
        lassign [through_buffer $inst max slow] slow_delay -
        lassign [through_buffer $inst min fast] fast_delay hold
        if {$hold - $lost - $fast_delay < $hold_keep} continue
        dict set chosen [$inst getName] $inst
        lappend taken [$inst getName]
        set gained [expr {$gained + $slow_delay}]
        set lost [expr {$lost + $fast_delay}]
    }
    puts [format "eco: %s setup %.1f ps, %d buffers out (%s), SS +%.1f ps, FF hold -%.1f ps" \
        $endpoint $slack [llength $taken] [join $taken " "] $gained $lost]
}

# EDIT AND ROUTE
# Only the new delay buffers are legalized: every other cell is locked while the placer runs.
# With nothing to change, the routed database passes on unchanged.
if {[dict size $chosen] == 0} {
    puts "eco: no endpoint below $setup_target ps has a hold buffer to spare"
}
set nets {}
dict for {name inst} $chosen {
    lappend nets [remove_buffer $inst]
}
if {[dict size $balanced] > 0} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_clock_delay* [$inst getName]]
            && ![string match aclk_balance* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    lappend nets {*}$balance_nets
}
if {[llength $nets] == 0} {
    puts "eco: the layout is unchanged"
} else {
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $chosen] hold buffers removed, [llength [concat {*}[dict values $balanced]]] delay buffers\
        added, [llength [lsort -unique $nets]] routed nets to route again"
    global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_3_eco
time_extracted 5_3_eco
read_clocked_constraints
report_corners 5_3_balanced

# HOLD ON THE EXTRACTION
# The routed groups' clocks and wires leave a few endpoints under the margin at FF, such as the
# scan inputs of u_group_0, which came out 16 ps later than on global routing (run 19).
#
# Flat timing counts the egress budget from the register nearest the chip's mean clock arrival,
# which the groups' registers set, and which at FF came out 9.9 ps later than the top's own
# reference, so the groups' egress outputs had 0.1 ps of hold flat against 10.2 ps here, and the
# scan outputs that the groups' last flops drive 3.8 ps (run 29). Both are therefore brought up
# to the margin plus that difference.
set output_hold_margin 20.0
set group_outputs [get_ports {eg*_valid eg*_sop eg*_eop eg*_channel[*] eg*_data[*] scan_out[*]}]
repair_hold_on_extraction 5_3_eco $eco_hold_margin $reports 600 [list $group_outputs $output_hold_margin]
report_corners 5_3_eco
foreach group $groups {
    puts [format "eco: %s offset SS %.1f FF %.1f ps, extracted" $group {*}[group_offsets $group]]
}
puts [format "eco: aclk at the bridge against clk at the ring master SS %.1f FF %.1f ps, extracted" {*}[bridge_offsets]]
check_stage 1
