source [file dirname [info script]]/setup.tcl
source $here/clocked.tcl

# ECO ON THE ROUTED TOP
# Hold repair at global route padded the bridge's aclk-to-clk crossings into the ring master
# against estimated wires, and after detailed routing one of them missed setup at SS by 4.3 ps
# while its hold at FF had 102 ps to spare. This stage takes hold buffers out of such paths,
# nearest the endpoint first, only as far as hold at FF keeps its margin, and routes the merged
# nets again. Nothing else in the layout is touched.

set clock_wire_layer M5
set setup_target 20.0   ;# ps of setup slack at SS that each endpoint is brought up to
set hold_keep 30.0      ;# ps of hold slack at FF that every path through a removed buffer keeps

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
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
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

# SELECTION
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
# With nothing chosen, the routed database passes on unchanged.
if {[dict size $chosen] == 0} {
    puts "eco: no endpoint below $setup_target ps has a hold buffer to spare; the layout is unchanged"
} else {
    global_route -start_incremental
    set nets {}
    dict for {name inst} $chosen {
        lappend nets [remove_buffer $inst]
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $chosen] hold buffers removed, [llength [lsort -unique $nets]] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_3_eco
time_extracted 5_3_eco
read_clocked_constraints
report_corners 5_3_eco
check_stage 1
