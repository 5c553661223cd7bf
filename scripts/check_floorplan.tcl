if {![info exists ::env(CHECK_LEVEL)] || ![info exists ::env(CHECK_LAYOUT)]} {
    puts "FAIL set CHECK_LEVEL and CHECK_LAYOUT"
    exit 2
}
set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set faults 0
set checked 0

proc fail {message} {
    puts "FAIL $message"
    incr ::faults
}

proc pass {message} {
    puts "PASS $message"
}

if {[catch {
    source flow/$level/config.tcl
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
        read_lef $lef
    }
    read_def $layout
} message]} {
    puts "FAIL cannot read the design: $message"
    exit 2
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::scale} }

set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}

# Runs one group of checks; an error inside counts as a failure of the whole script.
proc check {name body} {
    incr ::checked
    if {[catch {uplevel #0 $body} message]} {
        puts "FAIL $name could not run: $message"
        exit 2
    }
}

# OUTLINE AND UTILIZATION
check outline {
    set width [um [expr {[$core xMax] - [$core xMin]}]]
    set height [um [expr {[$core yMax] - [$core yMin]}]]
    set expected_width [expr {$core_sites * $site_width}]
    set expected_height [expr {$core_rows * $row_height}]
    if {abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001} {
        fail "core is [format %.3f $width] x [format %.3f $height] um, the frozen outline [format %.3f $expected_width] x [format %.3f $expected_height]"
    }
    set aspect [expr {$width / $height}]
    if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
        fail "core aspect [format %.3f $aspect], target $core_aspect"
    } else {
        pass "core [format %.2f $width] x [format %.2f $height] um, aspect [format %.3f $aspect]"
    }
    set start [expr {100.0 * $first_synthesis_area / ($width * $height)}]
    if {abs($start - $start_utilization) > 0.5} {
        fail "first synthesis fills [format %.1f $start]% of the core, target $start_utilization%"
    } else {
        pass "first synthesis fills [format %.1f $start]% of the core"
    }
    set area 0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {100.0 * $area / ($width * $height)}]
    if {$used > $max_placed_utilization} {
        fail "cells and macros fill [format %.1f $used]% of the core, above $max_placed_utilization%"
    } else {
        pass "cells and macros fill [format %.1f $used]% of the core"
    }
}

# MACROS
check macros {
    foreach pair $macro_pairs {
        lassign $pair master first second
        set found [lsort [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]} }]]
        if {[llength $found] <= $second} {
            fail "fewer than [expr {$second + 1}] instances of $master"
            continue
        }
        set west [$block findInst [lindex $found $first]]
        set east [$block findInst [lindex $found $second]]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "pair [$west getName] [$east getName] is [$west getOrient] [$east getOrient], not MY R0"
        } elseif {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
            fail "pair [$west getName] [$east getName] has its MY macro east of its R0 macro"
        } else {
            set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            pass "pair [$west getName] [$east getName] faces a [format %.2f $channel] um channel"
        }
    }
    foreach macro $macros {
        set gap [um [expr {[$core yMax] - [[$macro getBBox] yMax]}]]
        if {$gap < 0 || $gap > $macro_y_step} {
            fail "[$macro getName] is [format %.3f $gap] um from the north edge of the core"
        }
    }
    set ways [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [[$inst getBBox] xMax] : [continue]} }]
    set banks [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [[$inst getBBox] xMin] : [continue]} }]
    if {[llength $ways] && [llength $banks] && [tcl::mathfunc::max {*}$ways] > [tcl::mathfunc::min {*}$banks]} {
        fail "hash table ways are not all west of the buffer banks"
    } else {
        pass "[llength $macros] macros flush with the north edge, hash table ways west of the banks"
    }
}

# KEEP-OUTS
# Every macro has its halo on the west and east sides, a placement blockage over it, and no
# cell inside it. The channel in front of its pins holds rows for the hold buffers of its inputs.
check keep-outs {
    set buffer [[ord::get_db] findMaster $hold_buffer]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set halo [expr {round($macro_halo * $scale)}]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        set ring [$macro getHalo]
        if {$ring eq "NULL" || [$ring xMin] != $halo || [$ring xMax] != $halo} {
            fail "$name lacks a $macro_halo um halo on its west and east sides"
            continue
        }
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area xMax] >= $x1 &&
                [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "$name has no hard placement blockage over its halo"
        }
        foreach cell $cells {
            set other [$cell getBBox]
            if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
                fail "cell [$cell getName] lies in the keep-out of $name"
                break
            }
        }

        # Pins face west at R0 and east at MY.
        set facing_east [expr {[$macro getOrient] eq "MY"}]
        set reach [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
        set shared 0
        foreach other $macros {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            set gap [expr {$facing_east ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
            if {$gap >= 0 && $gap < $reach} {
                set reach $gap
                set shared [expr {[$other getOrient] ne [$macro getOrient]}]
            }
        }
        set room [expr {[um $reach] - 2 * $macro_halo}]
        if {$shared} {
            set room [expr {$room / 2}]
        }
        set room [expr {$room * [um [expr {[$box yMax] - [$box yMin]}]]}]
        set inputs 0
        foreach mterm [[$macro getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        set needed [expr {$hold_buffers_per_pin * $inputs * $buffer_area}]
        if {$room < $needed} {
            fail "$name has [format %.0f $room] um2 of rows in front of its pins, needs [format %.0f $needed]"
        } else {
            pass "$name has [format %.0f $room] um2 of rows in front of its pins for [format %.0f $needed] of hold buffers"
        }
    }
}

# PINS
check pins {
    set edge_of {}
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    dict set edge_of [$bterm getName] $edge
                }
            }
        }
    }
    set wrong 0
    set ring_x {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $edge_of $name]} {
            fail "port $name has no edge in the settings"
            incr wrong
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            fail "port $name has no pin"
            incr wrong
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set edge [dict get $edge_of $name]
        switch $edge {
            left   { set on [expr {[$box xMin] == [$die xMin]}]; set want $pin_layer_west_east }
            right  { set on [expr {[$box xMax] == [$die xMax]}]; set want $pin_layer_west_east }
            top    { set on [expr {[$box yMax] == [$die yMax]}]; set want $pin_layer_north_south }
            bottom { set on [expr {[$box yMin] == [$die yMin]}]; set want $pin_layer_north_south }
        }
        if {!$on} {
            fail "port $name is not on the $edge edge"
            incr wrong
        } elseif {$layer ne $want} {
            fail "port $name is on $layer, not $want"
            incr wrong
        }
        if {[regexp {^ring_(in|out)_flit\[(\d+)\]$} $name -> side bit]} {
            dict set ring_x $bit $side [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    dict for {bit sides} $ring_x {
        if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
            fail "ring_in_flit\[$bit\] and ring_out_flit\[$bit\] are not at the same x"
            incr wrong
        }
    }
    if {!$wrong} {
        pass "[llength [$block getBTerms]] ports on their edges and layers, ring bits aligned"
    }
}

# SCAN CHAINS
# Follows each chain from its scan_in port through buffers and inverters to the next scan input.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]
}

proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[sinks_of $out]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

check chains {
    set in_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm [format $scan_in_format $chain]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "chain $chain has no scan input"
            continue
        }
        set net [$port getNet]
        set length 0
        set end ""
        while {1} {
            set next {}
            foreach sink [sinks_of $net] {
                if {[string match *dbBTerm* $sink]} {
                    set end [$sink getName]
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    lappend next [$sink getInst]
                }
            }
            if {[llength $next] > 1} {
                fail "chain $chain branches after $length flops"
                break
            }
            if {![llength $next]} break
            set flop [lindex $next 0]
            if {[dict exists $in_chain [$flop getName]]} {
                fail "chain $chain reaches [$flop getName] again"
                break
            }
            dict set in_chain [$flop getName] $chain
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$end ne [format $scan_out_format $chain]} {
            fail "chain $chain ends at '$end', not [format $scan_out_format $chain]"
        }
        if {$length > $scan_chain_longest} {
            fail "chain $chain has $length flops, over $scan_chain_longest"
        }
        lappend lengths $length
    }
    # Spare flops stay off the chains.
    set loose 0
    set plain 0
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master] && ![dict exists $in_chain [$cell getName]]
            && ![string match spare_* [$cell getName]]} {
            incr loose
        }
        if {[string match DFF* $master]} {
            incr plain
        }
    }
    if {$loose} { fail "$loose scan flops are in no chain" }
    if {$plain} { fail "$plain flops have no scan twin" }
    if {!$loose && !$plain && [llength $lengths] == $scan_chains} {
        pass "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [dict size $in_chain] scan flops"
    }
}

# ROUTING LAYERS
check layers {
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    if {$max_routing_layer ne "M6" || $supply_pin_layer ne "M6"} {
        fail "the flow routes to $max_routing_layer with supply pins on $supply_pin_layer, not M6"
    }
    set high 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                }
                if {[$layer getRoutingLevel] > $top} {
                    incr high
                }
            }
        }
    }
    if {$high} {
        fail "$high supply shapes above $max_routing_layer"
    }
    set pins_high 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    incr pins_high
                }
            }
        }
    }
    if {$pins_high} {
        fail "$pins_high pin shapes above $max_routing_layer"
    }
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "no $name pin"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fail "$name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {!$high && !$pins_high} {
        pass "routing to $max_routing_layer, supply pins on $supply_pin_layer"
    }
}

puts "$checked groups checked, $faults faults"
exit [expr {$faults ? 1 : 0}]
