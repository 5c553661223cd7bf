# Returns the file named by an environment variable, or stops the run.
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
    return $::env($name)
}

# Worst slack of the paths that pass the given pins, or none where no timed path passes.
proc worst_slack {side args} {
    set worst none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc figure {value} {
    if {$value eq "none"} { return none }
    format %.1f $value
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
file delete $out_dir/summary.tsv $out_dir/arrivals.tsv {*}[glob -nocomplain $out_dir/worst_*.rpt]

# LIBRARIES
foreach lib $::env(FLAT_LIB_FILES) {
    if {![file readable $lib]} { error "cannot read $lib" }
    read_liberty $lib
}

# NETLISTS
# Without LEF the design is linked from Liberty for timing alone. A cell that no Liberty and no
# netlist defines must stop the run, or the partition would be timed as an empty box.
read_verilog [input_file FLAT_TOP_NETLIST]
read_verilog [input_file FLAT_PARTITION_NETLIST]
if {![link_design -hier -no_black_boxes $top]} {
    error "$top does not link: a cell is in no Liberty file and no netlist"
}
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} { lappend instances [get_full_name $cell] }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != $::env(FLAT_PARTITION_COUNT)} {
    error "found [llength $instances] instances of $partition, expected $::env(FLAT_PARTITION_COUNT)"
}
foreach instance $instances {
    if {![llength [get_cells -quiet $instance/*]]} { error "$instance is linked without contents" }
}
puts "linked $top with [llength $instances] instances of $partition"

# PARASITICS
# Every instance reads the partition's own SPEF under its path.
set partition_spefs {}
foreach instance $instances {
    dict set partition_spefs $instance [input_file FLAT_PARTITION_SPEF]
}
set top_spef [input_file FLAT_TOP_SPEF]

# A test case may change the inputs here, before anything is read.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    puts "test case [input_file FLAT_CASE]"
    source $::env(FLAT_CASE)
}

# A net that crosses into a group takes its parts from both files. Reading the top's file again
# gives its nets whole and drops their parts inside the groups, so the files are always read
# together and in this order.
proc read_parasitics {top_spef partition_spefs instances} {
    read_spef $top_spef
    foreach instance $instances {
        if {![dict exists $partition_spefs $instance]} { error "$instance has no parasitics" }
        set spef [dict get $partition_spefs $instance]
        if {![file readable $spef]} { error "$instance: cannot read $spef" }
        read_spef -path $instance $spef
    }
}
read_parasitics $top_spef $partition_spefs $instances

# CONSTRAINTS
# The port budgets in the mode's constraints count from the tree's mean arrival only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
set_propagated_clock [all_clocks]

# The top's constraints hold no macros, so the fakerams inside the partitions get the 10%
# derate of the partition's own constraints here. Their views are typical only.
set fakerams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late 1.10 -cell_delay $fakerams

# The constraints set port loads after the parasitics were read, and such a load is timed
# wrongly until they are read again.
read_parasitics $top_spef $partition_spefs $instances

# ANNOTATION
# A driver without parasitics passes only where nothing loads it: an unused carry output or an
# input port that the design leaves unread.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot parse the parasitic annotation report"
}
set listed {}
set loaded {}
set section none
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers." $name]} {
        set section partial
        continue
    }
    if {[string match "Found * unannotated drivers." $name]} {
        set section whole
        continue
    }
    if {$name eq "" || $section ne "whole"} continue
    lappend listed $name
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $listed] != $unannotated} {
    error "the annotation report lists [llength $listed] drivers and counts $unannotated"
}
puts "annotation: $unannotated unannotated drivers, [llength $loaded] of them loaded, $partial partial"
if {[llength $loaded] || $partial} {
    error "parasitics missing on loaded nets: [lrange $loaded 0 9]"
}

# SLACK
set summary [open $out_dir/summary.tsv.part w]
puts $summary "run\t$mode\t$corner\t$::env(FLAT_TOP_NETLIST)\t$::env(FLAT_PARTITION_NETLIST)\t$top_spef\t$::env(FLAT_PARTITION_SPEF)"
puts $summary "annotation\t$unannotated\t[llength $loaded]\t$partial"
foreach clock {clk aclk} {
    puts $summary "reference\t$clock\t[figure [mean_clock_arrival $clock]]"
}
foreach {check side} {setup max hold min} {
    set worst [worst_slack $side]
    if {$worst eq "none"} { error "no $check paths are timed" }
    with_output_to_variable text { report_tns -$side -digits 3 }
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} { error "cannot parse the $check TNS report: $text" }
    set failing 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} { incr failing }
    }
    puts $summary "slack\t$check\t[figure $worst]\t[figure $total]\t$failing"
    puts "$mode $corner $check: worst [figure $worst] total [figure $total] failing endpoints $failing"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/$check.rpt
}

# PORT GROUPS
set port_groups {
    bus_in    {bus_valid bus_sop bus_eop bus_abort bus_data[*] bus_hash[*] bus_time[*]}
    bus_ready {bus_ready}
    rst_n     {rst_n}
    ring_in   {ring_in_flit[*]}
    ring_out  {ring_out_flit[*]}
    egress    {eg_valid eg_sop eg_eop eg_channel[*] eg_data[*]}
    eg_ready  {eg_ready}
    scan      {scan_en scan_in[*] scan_out[*]}
}
dict for {group ports} $port_groups {
    puts $summary "group\t$group\t$ports"
}
foreach instance $instances {
    dict for {group ports} $port_groups {
        set pins [get_pins [lmap port $ports { string cat $instance/ $port }]]
        set setup [figure [worst_slack max -through $pins]]
        set hold [figure [worst_slack min -through $pins]]
        puts $summary "port\t$instance\t$group\t$setup\t$hold"
    }
}

# WORST PATHS
# The worst path captured by each clock, and the worst through each port group of the eight
# instances, for setup and hold. A report without a timed path says so.
foreach {check side} {setup max hold min} {
    foreach clock {clk aclk} {
        report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/worst_${check}_$clock.rpt
    }
    dict for {group ports} $port_groups {
        set pins [get_pins [concat {*}[lmap instance $instances { lmap port $ports { string cat $instance/ $port } }]]]
        report_checks -path_delay $side -through $pins -group_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/worst_${check}_$group.rpt
    }
}

# ARRIVALS AT THE GROUPS' PINS
# The figures behind the budget revision, in arrivals.tsv: for each instance and port group, the
# latest arrival (inputs) or requirement (outputs) at the pins and the earliest, against the
# instance's own mean clock arrival, in the terms of the partition's -max and -min delays. An
# output's requirement is taken from its arrival and slack, less the clock uncertainty.
set period [get_property [get_clocks clk] period]
set uncertainty {setup 30 hold 8}
set mean {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[regexp {^(u_group_\d+)/} [get_full_name $pin] -> instance]} {
        dict lappend mean $instance [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
}
proc bound {side values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "" }
    tcl::mathfunc::$side {*}$values
}
set arrivals [open $out_dir/arrivals.tsv.part w]
foreach instance $instances {
    set reference [expr {[tcl::mathop::+ {*}[dict get $mean $instance]] / [llength [dict get $mean $instance]]}]
    dict for {group ports} $port_groups {
        foreach direction {input output} {
            set latest {}
            set earliest {}
            foreach pin [get_pins -quiet [lmap port $ports { string cat $instance/ $port }] -filter "direction == $direction"] {
                set late [bound max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
                set early [bound min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
                if {$direction eq "input"} {
                    if {$late ne ""} { lappend latest [expr {$late - $reference}] }
                    if {$early ne ""} { lappend earliest [expr {$early - $reference}] }
                    continue
                }
                set setup [get_property $pin slack_max]
                set hold [get_property $pin slack_min]
                if {$late ne "" && $setup ne "" && abs($setup) < 1e6} {
                    lappend latest [expr {$reference + $period - [dict get $uncertainty setup] - $late - $setup}]
                }
                if {$early ne "" && $hold ne "" && abs($hold) < 1e6} {
                    lappend earliest [expr {$reference + [dict get $uncertainty hold] - $early + $hold}]
                }
            }
            if {![llength $latest] && ![llength $earliest]} continue
            puts $arrivals [join [list $instance $group $direction [figure $reference] \
                [figure [expr {[llength $latest] ? [bound max $latest] : "none"}]] \
                [figure [expr {[llength $earliest] ? [bound min $earliest] : "none"}]]] \t]
        }
    }
}
close $arrivals
file rename -force $out_dir/arrivals.tsv.part $out_dir/arrivals.tsv

# BRIDGE AND RING MASTER
# aclk reaches only the bridge, whose requests and responses cross to the ring master on clk.
# Arrivals are those of the rising edge at the flops' clock pins, early and late.
proc clock_pins {clock prefix} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $prefix [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no $clock registers match $prefix" }
    return $pins
}

proc arrivals {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set middle [lmap a $early b $late { expr {($a + $b) / 2} }]
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
}

set bridge_pins [clock_pins aclk u_bridge.*]
set master_pins [clock_pins clk u_ring_master.*]
lassign [arrivals $bridge_pins] bridge_early bridge_late bridge_mean
lassign [arrivals $master_pins] master_early master_late master_mean
set bridge_cells [get_cells -of_objects $bridge_pins]
set master_cells [get_cells -of_objects $master_pins]
set skew [expr {$bridge_mean - $master_mean}]
set to_master [expr {$bridge_late - $master_early}]
set to_bridge [expr {$master_late - $bridge_early}]
foreach {name from to} [list to_master $bridge_cells $master_cells to_bridge $master_cells $bridge_cells] {
    set crossing($name,setup) [figure [worst_slack max -from $from -to $to]]
    set crossing($name,hold) [figure [worst_slack min -from $from -to $to]]
}
puts $summary [join [list skew [llength $bridge_pins] [figure $bridge_early] [figure $bridge_late] [figure $bridge_mean] \
    [llength $master_pins] [figure $master_early] [figure $master_late] [figure $master_mean] [figure $skew] \
    [figure $to_master] [figure $to_bridge] $crossing(to_master,setup) $crossing(to_master,hold) \
    $crossing(to_bridge,setup) $crossing(to_bridge,hold)] \t]
puts "$mode $corner aclk at the bridge [figure $bridge_early] to [figure $bridge_late], mean [figure $bridge_mean];\
    clk at the ring master [figure $master_early] to [figure $master_late], mean [figure $master_mean]; skew [figure $skew]"

puts $summary complete
close $summary
file rename -force $out_dir/summary.tsv.part $out_dir/summary.tsv
