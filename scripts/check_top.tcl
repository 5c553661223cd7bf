foreach name {CHECK_LAYOUT CHECK_ABSTRACT TECH_LEF SC_LEF MACRO_LEF_FILES} {
    if {![info exists ::env($name)]} {
        puts "FAIL set $name"
        exit 2
    }
}
set layout $::env(CHECK_LAYOUT)
set faults 0
set checked 0
set channel_limit 10.0            ;# um, the specification's target

proc fail {message} {
    puts "FAIL $message"
    incr ::faults
}

proc pass {message} {
    puts "PASS $message"
}

# READ
foreach file [list $layout $::env(CHECK_ABSTRACT) rtl/froghopper_tsr.sv rtl/reset_sync.sv] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 2
    }
}
if {[catch {
    source flow/froghopper_tsr/config.tcl
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(CHECK_ABSTRACT)] {
        read_lef $lef
    }
    read_def $layout
    set block [ord::get_db_block]
    if {[$block getName] ne "froghopper_tsr"} {
        error "the layout is of [$block getName]"
    }
    set scale [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $scale}]
} message]} {
    puts "FAIL cannot read the design: $message"
    exit 2
}
proc um {value} { expr {double($value) / $::scale} }

# Runs one group of checks. An error inside stops the script, since the group could not run.
proc check {name body} {
    incr ::checked
    if {[catch {uplevel #0 $body} message]} {
        puts "FAIL $name could not run: $message"
        exit 2
    }
}

# GROUP COLUMN
# The floorplan puts every group at the first multiple of group_x_grid past the west strip, so
# the east gap lies between the east strip, rounded up to whole sites, and one grid step less.
check groups {
    set wrong $faults
    set east [expr {ceil($east_strip / $site_width - 1e-6) * $site_width}]
    set boxes {}
    for {set group 0} {$group < $groups} {incr group} {
        set inst [$block findInst u_group_$group]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $group_master} {
            fail "u_group_$group is not an instance of $group_master"
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            fail "u_group_$group is [$inst getOrient], not R0"
        }
        if {![$inst isPlaced]} {
            fail "u_group_$group is not placed"
        }
        set box [$inst getBBox]
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict size $boxes] == $groups} {
        set columns [lsort -unique [lmap {group box} $boxes { lindex $box 0 }]]
        if {[llength $columns] > 1} {
            fail "groups stand at [llength $columns] x positions: [join [lmap x $columns { format %.3f [um $x] }] {, }] um"
        }
        set gaps {}
        dict for {group box} $boxes {
            set gap [um [expr {[$core xMax] - [lindex $box 2]}]]
            lappend gaps $gap
            if {$gap > $east + 0.001 || $gap < $east - $group_x_grid - 0.001} {
                fail "u_group_$group ends [format %.3f $gap] um west of the core's east edge, not [format %.3f [expr {$east - $group_x_grid}]] to [format %.3f $east]"
            }
        }
        set ys [lmap {group box} $boxes { lindex $box 1 }]
        if {$ys ne [lsort -integer -increasing -unique $ys] && $ys ne [lsort -integer -decreasing -unique $ys]} {
            fail "groups are not in index order along the column: y [join [lmap y $ys { format %.3f [um $y] }] {, }] um"
        }
        if {[lindex $ys 0] > [lindex $ys end]} {
            set direction "u_group_0 at the north"
        } else {
            set direction "u_group_0 at the south"
        }
        if {$faults == $wrong} {
            pass "$groups groups R0 in one column at x [format %.3f [um [lindex $columns 0]]] um, [format %.3f [lindex $gaps 0]] um from the core's east edge, $direction"
        }
    }
}

# CHANNELS
# Measured between groups that are neighbours in the column, north to south.
check channels {
    set column {}
    for {set group 0} {$group < $groups} {incr group} {
        set inst [$block findInst u_group_$group]
        if {$inst eq "NULL"} {
            fail "no u_group_$group"
            continue
        }
        lappend column [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
    set column [lsort -integer -decreasing -index 1 $column]
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        set channel [um [expr {[lindex $upper 1] - [lindex $lower 2]}]]
        set pair "[lindex $upper 0] to [lindex $lower 0]"
        if {$channel < 0} {
            fail "channel $pair: the groups overlap by [format %.3f [expr {-$channel}]] um"
        } elseif {$channel > $channel_limit} {
            fail "channel $pair: [format %.3f $channel] um, over $channel_limit"
        } else {
            pass "channel $pair: [format %.3f $channel] um"
        }
    }
}

# SCAN TRACE
# A chain runs from its scan_in port through buffers and inverters to the SI pin of the next
# flop. SDFH has only QN, so each flop's QN net leads on.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB\d|CKBUF|CKINV)} [[$inst getMaster] getName]
}

proc sinks_of {net {depth 0}} {
    if {$depth > 64} {
        error "a repeater loop on [$net getName]"
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[sinks_of $out [expr {$depth + 1}]]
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

# Returns the port or the instance that drives a net, looking back through repeaters.
proc driver_of {net {depth 0}} {
    if {$depth > 64} {
        error "a repeater loop on [$net getName]"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
        return $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [driver_of [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

proc names_of {objects} {
    if {![llength $objects]} {
        return "nothing"
    }
    join [lmap object $objects { name_of $object }] {, }
}

proc name_of {object} {
    if {$object eq ""} {
        return "nothing"
    }
    if {[string match *dbITerm* $object]} {
        return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    return [$object getName]
}

# Follows a flop's clock back through the tree's buffers and the clock gates to a port.
proc clock_of {flop} {
    set pin [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set pin ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin $iterm
                }
            }
            if {$pin eq ""} {
                return ""
            }
        } else {
            return ""
        }
    }
    return ""
}

# SYNCHRONIZERS
# The reset synchronizers are the instances of reset_sync in the top's RTL, and their first
# stage is the register that samples the raw reset.
if {[catch {
    set rtl_file [open rtl/froghopper_tsr.sv]
    set sync_instances [lmap {all name} [regexp -all -inline {\mreset_sync\s+(\w+)\s*\(} [read $rtl_file]] { set name }]
    close $rtl_file
    set rtl_file [open rtl/reset_sync.sv]
    set found [regexp {(\w+)\s*<=\s*rst_n\s*;} [read $rtl_file] all first_stage]
    close $rtl_file
}] || ![llength $sync_instances] || !$found} {
    puts "FAIL cannot find the reset synchronizers in the RTL"
    exit 2
}
set sync_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach sync $sync_instances {
        if {[string match $sync.* $name]} {
            dict set sync_flops $name 1
        }
        if {[string match $sync.$first_stage* $name]} {
            dict set first_stages $name 1
        }
    }
}
if {[dict size $first_stages] != [llength $sync_instances]} {
    puts "FAIL found [dict size $first_stages] first stages of [llength $sync_instances] reset synchronizers ([join $sync_instances {, }])"
    exit 2
}

# TOP CHAINS
check chains {
    set in_chain {}
    set lengths {}
    set by_clock {}
    set wrong $faults
    for {set chain $top_scan_first} {$chain < $top_scan_first + $top_scan_chains} {incr chain} {
        set port [$block findBTerm [format $scan_in_format $chain]]
        set out_port [$block findBTerm [format $scan_out_format $chain]]
        if {$port eq "NULL" || [$port getNet] eq "NULL" || $out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
            fail "chain $chain lacks a connected scan_in or scan_out port"
            continue
        }
        set net [$port getNet]
        set flops {}
        while {1} {
            set next {}
            set ends {}
            foreach sink [sinks_of $net] {
                if {[string match *dbBTerm* $sink]} {
                    if {[string match scan_out* [$sink getName]]} {
                        lappend ends [$sink getName]
                    }
                } elseif {[[$sink getInst] isBlock]} {
                    if {[string match scan_in* [[$sink getMTerm] getName]]} {
                        fail "chain $chain enters [name_of $sink]"
                    }
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    lappend next [$sink getInst]
                }
            }
            if {[llength $next] && [llength $ends]} {
                fail "chain $chain branches to [join $ends {, }] after [llength $flops] flops"
            }
            if {[llength $next] > 1} {
                fail "chain $chain branches after [llength $flops] flops"
                break
            }
            if {![llength $next]} break
            set flop [lindex $next 0]
            if {[dict exists $in_chain [$flop getName]]} {
                fail "chain $chain reaches [$flop getName] again"
                break
            }
            dict set in_chain [$flop getName] $chain
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$flop getName], whose QN is open"
                break
            }
        }
        set length [llength $flops]
        lappend lengths $length

        if {$ends ne [list [$out_port getName]]} {
            fail "chain $chain ends at '[join $ends {, }]', not [$out_port getName]"
        }
        set last [driver_of [$out_port getNet]]
        if {$last ne "" && [string match *dbInst* $last] && [dict exists $first_stages [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        } elseif {$length && $last ne [lindex $flops end]} {
            fail "chain $chain: [$out_port getName] is driven by [name_of $last], not by its last flop"
        }
        if {$length > $scan_chain_longest} {
            fail "chain $chain exceeds $scan_chain_longest flops with $length"
        }

        set clocks {}
        foreach flop $flops {
            dict incr clocks [clock_of $flop]
            if {[dict exists $sync_flops [$flop getName]]} {
                fail "chain $chain holds the synchronizer flop [$flop getName]"
            }
        }
        set counts [join [lmap {clock count} $clocks { format "%d on %s" $count [expr {$clock eq "" ? "no port" : $clock}] }] {, }]
        if {[dict size $clocks] > 1} {
            fail "chain $chain mixes clocks: $counts"
        } elseif {[dict size $clocks] == 1 && [lindex $clocks 0] ni {clk aclk}} {
            fail "chain $chain is clocked from '[lindex $clocks 0]', not clk or aclk"
        }
        if {$length == 0} {
            fail "chain $chain holds no flop"
        }
        puts "  chain $chain: $length flops, $counts"
        dict lappend by_clock [lindex $clocks 0] $chain
    }

    # Spare flops stay off the chains.
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]
            && ![string match spare_* [$inst getName]]} {
            incr loose
        }
    }
    if {$loose} {
        fail "$loose scan flops are in no top chain"
    }
    if {$faults == $wrong} {
        set split [join [lmap {clock chains} $by_clock { format "%d on %s" [llength $chains] $clock }] {, }]
        pass "$top_scan_chains top chains ($split) of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [dict size $in_chain] scan flops, none ends on [join [dict keys $first_stages] { or }]"
    }
}

# GROUP SCAN PORTS
# Each group keeps its own chains, wired straight from the top's ports and back, on the ports
# numbered below the top's chains.
check group-scan {
    set wrong $faults
    if {$top_scan_first != $groups * $group_scan_chains} {
        fail "the top's chains start at $top_scan_first, not after the groups' [expr {$groups * $group_scan_chains}]"
    }
    set enable [$block findBTerm $scan_enable_port]
    for {set group 0} {$group < $groups} {incr group} {
        set inst [$block findInst u_group_$group]
        if {$inst eq "NULL"} {
            fail "no u_group_$group"
            continue
        }
        set pin [$inst findITerm $scan_enable_port]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [driver_of [$pin getNet]] ne $enable} {
            fail "u_group_$group/$scan_enable_port is not driven from the $scan_enable_port port"
        }
        for {set chain 0} {$chain < $group_scan_chains} {incr chain} {
            set index [expr {$group * $group_scan_chains + $chain}]
            set in_port [$block findBTerm [format $scan_in_format $index]]
            set out_port [$block findBTerm [format $scan_out_format $index]]
            set in_pin [$inst findITerm [format $scan_in_format $chain]]
            set out_pin [$inst findITerm [format $scan_out_format $chain]]
            if {"NULL" in [list $in_port $out_port $in_pin $out_pin]} {
                fail "u_group_$group chain $chain lacks a port or a pin"
                continue
            }
            set sinks [expr {[$in_port getNet] eq "NULL" ? {} : [sinks_of [$in_port getNet]]}]
            if {$sinks ne [list $in_pin]} {
                fail "[$in_port getName] reaches [names_of $sinks], not [name_of $in_pin] alone"
            }
            set sinks [expr {[$out_pin getNet] eq "NULL" ? {} : [sinks_of [$out_pin getNet]]}]
            if {$sinks ne [list $out_port]} {
                fail "[name_of $out_pin] reaches [names_of $sinks], not [$out_port getName] alone"
            }
        }
    }
    if {$faults == $wrong} {
        pass "[expr {$groups * $group_scan_chains}] group chains run port to pin and pin to port, scan ports 0 to [expr {$top_scan_first - 1}]"
    }
}

# ROUTING LAYERS
# Shapes above the top's routing layer may belong to the supply alone, on M8 and M9. Signal
# wires are checked only in a routed layout. A placed one has none and says so.
proc layer_of {box} {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        return $layer
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getTopLayer]
}

check layers {
    set tech [[ord::get_db] getTech]
    if {$max_routing_layer ne "M7"} {
        fail "the flow routes the top to $max_routing_layer, not M7"
    }
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set supply_high {}
    set other_high {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [layer_of $box]
                if {[$layer getRoutingLevel] > $top} {
                    if {$supply} {
                        dict incr supply_high [$layer getName]
                    } else {
                        dict incr other_high [$net getName]
                    }
                }
            }
        }
    }
    set pins_high 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    incr pins_high
                }
            }
        }
    }
    if {[dict size $other_high]} {
        fail "signal nets with special shapes above $max_routing_layer: [lrange [dict keys $other_high] 0 4] ([dict size $other_high])"
    }
    if {$pins_high} {
        fail "$pins_high signal pin shapes above $max_routing_layer"
    }
    if {[lsort [dict keys $supply_high]] ne {M8 M9}} {
        fail "the supply above $max_routing_layer lies on [join [lsort [dict keys $supply_high]] { and }], not M8 and M9"
    } elseif {![dict size $other_high] && !$pins_high} {
        pass "above $max_routing_layer only supply: [join [lmap {layer count} $supply_high { format "%d shapes on %s" $count $layer }] {, }]"
    }

    set routed 0
    set open {}
    set high {}
    set highest 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend open [$net getName]
            continue
        }
        incr routed
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_VIA} {
                set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
            } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                set level [[$decoder getLayer] getRoutingLevel]
            } else {
                continue
            }
            if {$level > $highest} {
                set highest $level
            }
            if {$level > $top} {
                dict set high [$net getName] 1
            }
        }
    }
    if {$routed == 0} {
        set unplaced 0
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                incr unplaced
            }
        }
        if {$unplaced} {
            fail "not routed, and $unplaced instances are not placed"
        } else {
            puts "SKIP signal layers: not routed, [llength $open] nets of a placed layout"
        }
    } elseif {[llength $open] || [dict size $high]} {
        if {[llength $open]} {
            fail "signal nets without a wire: [lrange $open 0 4] ([llength $open] of [expr {$routed + [llength $open]}])"
        }
        if {[dict size $high]} {
            fail "signal nets with wires above $max_routing_layer: [lrange [dict keys $high] 0 4] ([dict size $high])"
        }
    } else {
        set name [[lindex [lmap layer [$tech getLayers] { expr {[$layer getRoutingLevel] == $highest ? $layer : [continue]} }] 0] getName]
        pass "$routed signal nets routed, up to $name"
    }
}

puts "$checked groups checked, $faults faults"
exit [expr {$faults ? 1 : 0}]
