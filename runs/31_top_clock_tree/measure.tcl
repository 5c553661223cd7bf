source flow/froghopper_tsr/setup.tcl
source flow/froghopper_tsr/clocked.tcl

set clock_wire_layer M5             ;# as the tree stage estimates clock wires
set stage $::env(PROBE_STAGE)
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : ""}]

# TIMING
load_clocked_stage $stage
read_clocked_constraints
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc arrival_or_none {pin corner clock} {
    if {[catch {clock_arrival $pin $corner $clock} value]} {
        return ""
    }
    return $value
}

# REGISTERS
# The top's own register clock pins of each clock, spare flops among them, as the clock tree
# check counts them. Ingress capture registers are also given apart.
set inputs [get_ports $ingress_pins -filter "direction == input"]
set ingress {}
foreach cell [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]] {
    dict set ingress [get_full_name $cell]/CLK 1
}
set pins {clk {} aclk {}}
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq "service_group" || [get_property $cell is_macro]} continue
        dict lappend pins $clock $pin
    }
}

foreach corner {fast slow} {
    foreach clock {clk aclk} {
        set all {}
        set inner {}
        set ingress_arrivals {}
        foreach pin [dict get $pins $clock] {
            set value [arrival_or_none $pin $corner $clock]
            if {$value eq ""} continue
            lappend all $value
            if {[dict exists $ingress [get_full_name $pin]]} {
                lappend ingress_arrivals $value
            } else {
                lappend inner $value
            }
        }
        lassign [statistics $all] count low mean high
        puts [format "measure %s %s %s registers %d min %.1f mean %.1f max %.1f skew %.1f ps" \
            $stage $corner $clock $count $low $mean $high [expr {$high - $low}]]
        if {$clock eq "clk"} {
            lassign [statistics $inner] count low mean high
            puts [format "measure %s %s clk besides ingress %d mean %.1f ps" $stage $corner $count $mean]
            lassign [statistics $ingress_arrivals] count low mean high
            puts [format "measure %s %s clk ingress %d mean %.1f ps" $stage $corner $count $mean]
        }
    }

    # Group pins plus the partition's insertion of the corner
    set groups {}
    foreach cell [get_cells -filter "ref_name == service_group"] {
        lappend groups [expr {[clock_arrival [get_pins [get_full_name $cell]/clk] $corner] + [group_insertion $corner]}]
    }
    lassign [statistics $groups] count low mean high
    puts [format "measure %s %s groups %d pin plus insertion %.1f, min %.1f mean %.1f max %.1f ps" \
        $stage $corner $count [group_insertion $corner] $low $mean $high]
}

# TREE SHAPE
# Buffers and levels from each clock port to the registers, through buffers and inverters,
# and the leaves (nets that drive registers only) with their fanout.
foreach port {clk aclk} {
    set buffers 0
    set depths {}
    set leaf_fanouts {}
    set queue [list [list [[[block] findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue end] net depth
        set queue [lrange $queue 0 end-1]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[matches_any [$master getName] {BUF* INV*}]} {
                incr buffers
                incr others
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
                incr others
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
                lappend depths $depth
            }
        }
        if {$registers && !$others} {
            lappend leaf_fanouts $registers
        }
    }
    lassign [statistics $depths] count low mean high
    lassign [statistics $leaf_fanouts] leaves fan_low fan_mean fan_high
    puts [format "measure %s shape %s buffers %d register depth %d to %d mean %.2f, leaves %d fanout %d to %d mean %.1f" \
        $stage $port $buffers $low $high $mean $leaves $fan_low $fan_high $fan_mean]
}
