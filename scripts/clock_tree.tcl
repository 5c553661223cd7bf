# The clocking rules of the Froghopper-TSR plan (Clocking) are held to 5% of the clk period.
# Every register clock pin is reached by a propagated clock. The SRAMs' clock pins run ahead of
# the partition's registers. The top's tree reaches each group's clk pin earlier than the top's
# own clk registers by the group's insertion delay. aclk reaches the bridge when clk reaches
# the ring master.
set share 0.05

set faults 0
set lines {}

proc report {line} {
    puts $line
    lappend ::lines $line
}

proc verdict {passed line} {
    if {$passed} {
        report "PASS $line"
    } else {
        report "FAIL $line"
        incr ::faults
    }
}

proc figure {value} {
    format %.1f $value
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} { error "$name: cannot read $path" }
    return $path
}

# Insertion of one clock edge at a pin, from the clock port, midway between early and late so
# that the OCV derates do not count as skew. Empty where the edge does not reach the pin.
proc insertion {pin clock edge port_arrival} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock $edge) "
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string first $head $line] != 0} continue
        if {[scan [string range $line [string length $head] end] "r %s f %s" rise fall] != 2} {
            error "cannot parse the arrival of [get_full_name $pin]: $line"
        }
        set found {}
        foreach times [list $rise $fall] {
            if {$times eq "---:---"} continue
            if {[scan $times %f:%f early late] != 2} { error "cannot parse the arrival of [get_full_name $pin]: $line" }
            lappend found [expr {($early + $late) / 2 - $port_arrival}]
        }
        if {[llength $found] > 1} { error "[get_full_name $pin] sees both transitions of $clock $edge" }
        return $found
    }
    return {}
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Mean insertion of clk at the partition's registers, from the partition's session of the
# same corner. Every line of that file must be understood, and it must end in its verdict.
proc partition_insertion {path partition corner} {
    set file [open $path]
    set text [read $file]
    close $file
    set mean {}
    set ended 0
    foreach line [split [string trimright $text \n] \n] {
        if {$ended} { error "$path: unparsed line after the verdict: $line" }
        if {[regexp "^$partition $corner clk: \\d+ register clock pins, insertion min \\S+ mean (\\S+) max \\S+ ps, skew \\S+ ps\$" \
                $line -> value]} {
            if {$mean ne ""} { error "$path: two insertion lines for clk" }
            if {![string is double -strict $value]} { error "$path: unparsed line: $line" }
            set mean $value
        } elseif {[regexp "^$partition $corner clock tree check: (PASS|FAIL)\$" $line]} {
            set ended 1
        } elseif {![regexp "^(PASS|FAIL) $partition $corner " $line]
                  && ![regexp "^$partition $corner (inputs|clk: \\d+ macro clock pins)" $line]} {
            error "$path: unparsed line: $line"
        }
    }
    if {$mean eq ""} { error "$path: no insertion line for clk of $partition at $corner" }
    if {!$ended} { error "$path: the partition's session did not finish" }
    return $mean
}

if {[catch {
    set level [setting CLOCK_LEVEL]
    set corner [setting CLOCK_CORNER]
    set partition [setting CLOCK_PARTITION]
    set out [setting CLOCK_OUT]
    file mkdir [file dirname $out]
    file delete $out
    set netlist [input_file CLOCK_NETLIST]
    set spef [input_file CLOCK_SPEF]
    set sdc [input_file CLOCK_SDC]
    set lefs [setting CLOCK_LEF_FILES]
    set libs [setting CLOCK_LIB_FILES]
    foreach path [concat $lefs $libs] {
        if {![file readable $path]} { error "cannot read $path" }
    }
    set at_top [expr {$level ne $partition}]
    if {$at_top} {
        set partition_result [input_file CLOCK_PARTITION_RESULT]
        set partition_mean [partition_insertion $partition_result $partition $corner]
    }

    # DESIGN
    # One corner per session, so every Liberty file read is that corner's.
    foreach lef $lefs { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_verilog $netlist
    link_design $level
    set unmapped {}
    foreach cell [get_cells *] {
        if {![llength [get_lib_cells -quiet -of_objects $cell]]} { lappend unmapped [get_full_name $cell] }
    }
    if {[llength $unmapped]} {
        error "[llength $unmapped] cells have no Liberty cell: [lrange $unmapped 0 4]"
    }
    report "$level $corner inputs: $netlist, $spef, $sdc"

    # CONSTRAINTS AND PARASITICS
    # The port budgets in the constraints count from the tree's mean arrival only once the
    # tree is marked as built. Port loads set by the constraints are timed right only once the
    # parasitics are read again.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set limit [expr {$share * [get_property [get_clocks clk] period]}]

    # A test case may change the timing here.
    if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
        puts "test case [input_file CLOCK_CASE]"
        source $::env(CLOCK_CASE)
    }

    # ANNOTATION
    # A driver without parasitics is allowed only where nothing loads it.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot parse the parasitic annotation report"
    }
    set listed 0
    set loaded {}
    set section none
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[string match "Found * partially unannotated drivers." $name]} {
            set section partial
        } elseif {[string match "Found * unannotated drivers." $name]} {
            set section whole
        } elseif {$name ne "" && $section eq "whole"} {
            incr listed
            set object [get_pins -quiet $name]
            if {[llength $object]} {
                set net [get_nets -quiet -of_objects $object]
            } else {
                # A port's net carries the port's name in the netlist.
                set object [get_ports -quiet $name]
                set net [get_nets -quiet $name]
                if {[llength $object] && ![llength $net]} { error "no net named as port $name" }
            }
            if {![llength $object] || ([llength $net] && $net ne "NULL"
                && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
                lappend loaded $name
            }
        }
    }
    if {$listed != $unannotated} { error "the annotation report lists $listed drivers and counts $unannotated" }
    if {[llength $loaded] || $partial} {
        error "parasitics missing: [llength $loaded] loaded drivers, $partial partial: [lrange $loaded 0 4]"
    }

    # REGISTER CLOCK PINS
    # Macros are timed but are no sinks of the tree, and neither is a cell whose output carries
    # a clock (a clock gate). The groups' clk pins are measured below.
    set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set unreached {}
    set measured {}
    set all_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition} { lappend all_pins $pin }
    }
    foreach clock $clock_names {
        foreach {edge option} {^ -rise_clock v -fall_clock} {
            set port_arrival [insertion [get_ports $clock] $clock $edge 0]
            if {$port_arrival eq ""} { error "$clock $edge has no arrival at its port" }
            foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell ref_name] eq $partition} continue
                set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
                if {!$macro && 1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
                set value [insertion $pin $clock $edge $port_arrival]
                set name [get_full_name $pin]
                if {$value eq ""} {
                    lappend unreached $name
                    continue
                }
                dict set measured $name 1
                if {$macro} {
                    dict lappend macro_insertion $clock $value
                    dict set macro_pin_insertion $clock $name $value
                } else {
                    dict lappend register_insertion $clock $value
                    dict set pin_insertion $clock $name $value
                }
            }
        }
    }
    foreach pin $all_pins {
        set name [get_full_name $pin]
        if {![dict exists $measured $name] && $name ni $unreached} {
            set cell [get_cells -of_objects $pin]
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
            lappend unreached $name
        }
    }

    foreach clock $clock_names {
        if {![info exists register_insertion] || ![dict exists $register_insertion $clock]} {
            error "no register takes $clock"
        }
        lassign [statistics [dict get $register_insertion $clock]] count low average high
        set mean_insertion($clock) $average
        report "$level $corner $clock: $count register clock pins, insertion min [figure $low] mean [figure $average]\
            max [figure $high] ps, skew [figure [expr {$high - $low}]] ps"
        if {[info exists macro_insertion] && [dict exists $macro_insertion $clock]} {
            lassign [statistics [dict get $macro_insertion $clock]] count low average high
            report "$level $corner $clock: $count macro clock pins, insertion min [figure $low] mean [figure $average]\
                max [figure $high] ps"
        }
    }
    verdict [expr {![llength $unreached]}] "$level $corner every register clock pin is reached by a propagated clock\
        ([llength $all_pins] pins, [llength $unreached] not reached[expr {[llength $unreached] ? ": [lrange $unreached 0 4]" : ""}])"

    # MACROS
    # The SRAMs' clock pins run ahead of the registers' mean by plan, by no more than the limit.
    if {!$at_top && [info exists macro_pin_insertion] && [dict exists $macro_pin_insertion clk]} {
        dict for {name value} [dict get $macro_pin_insertion clk] {
            set ahead [expr {$mean_insertion(clk) - $value}]
            verdict [expr {$ahead >= 0 && $ahead <= $limit}] "$level $corner macro $name: clk [figure $value] ps,\
                [figure $ahead] ps ahead of the registers' mean [figure $mean_insertion(clk)] ps, allowed 0 to [figure $limit] ps"
        }
    }

    # GROUPS
    # A group's registers see clk at its pin's arrival plus the partition's own insertion.
    if {$at_top} {
        set groups {}
        foreach cell [get_cells *] {
            if {[get_property $cell ref_name] eq $partition} { lappend groups [get_full_name $cell] }
        }
        set groups [lsort -dictionary $groups]
        if {[llength $groups] != [setting CLOCK_PARTITION_COUNT]} {
            error "found [llength $groups] instances of $partition, expected $::env(CLOCK_PARTITION_COUNT)"
        }
        set port_arrival [lindex [insertion [get_ports clk] clk ^ 0] 0]
        set top_mean $mean_insertion(clk)
        report "$level $corner partition insertion of clk [figure $partition_mean] ps, from $partition_result"
        foreach group $groups {
            set at_pin [insertion [get_pins $group/clk] clk ^ $port_arrival]
            if {$at_pin eq ""} {
                verdict 0 "$level $corner $group: clk does not reach its clk pin"
                continue
            }
            set at_registers [expr {$at_pin + $partition_mean}]
            set offset [expr {$at_registers - $top_mean}]
            verdict [expr {abs($offset) <= $limit}] "$level $corner $group: clk pin [figure $at_pin] + partition\
                [figure $partition_mean] = [figure $at_registers] ps against the top's clk registers [figure $top_mean] ps,\
                offset [figure $offset] ps, limit [figure $limit] ps"
        }

        # BRIDGE AND RING MASTER
        foreach {name clock prefix} {bridge aclk u_bridge.* master clk u_ring_master.*} {
            set values {}
            dict for {pin value} [dict get $pin_insertion $clock] {
                if {[string match $prefix $pin]} { lappend values $value }
            }
            if {![llength $values]} { error "no $clock registers match $prefix" }
            set unit($name) [mean $values]
            set unit_count($name) [llength $values]
        }
        set difference [expr {$unit(bridge) - $unit(master)}]
        verdict [expr {abs($difference) <= $limit}] "$level $corner bridge: aclk at u_bridge [figure $unit(bridge)] ps\
            ($unit_count(bridge) pins) against clk at u_ring_master [figure $unit(master)] ps ($unit_count(master) pins),\
            difference [figure $difference] ps, limit [figure $limit] ps"
    }
} message]} {
    puts "CANNOT RUN clock tree check: $message"
    puts stderr $::errorInfo
    exit 2
}

report "$level $corner clock tree check: [expr {$faults ? "FAIL" : "PASS"}]"
set file [open $out.part w]
puts $file [join $lines \n]
close $file
file rename -force $out.part $out
exit [expr {$faults ? 1 : 0}]
