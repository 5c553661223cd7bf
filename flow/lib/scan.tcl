# The scan flops that go on chains. Spare flops stay off them.
proc chain_flops {} {
    lmap flop [instances_of $::env(SCAN_FLOP_PATTERN)] {
        expr {[string match spare_* [$flop getName]] ? [continue] : $flop}
    }
}

# Replaces each flop whose master is a key of swaps by its scan twin. The twin takes the flop's
# name and nets, its scan enable goes to the enable port and its scan input to its own output
# until the chains are stitched. Clock gates whose test enable is not on the port get it too.
# Flops whose names match a pattern in excluded are left as they are.
proc swap_scan_flops {swaps enable_port gate_pattern {excluded {}}} {
    set db [ord::get_db]
    set enable [[[block] findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $swaps $master]} continue
        set name [$inst getName]
        if {[matches_any $name $excluded]} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create [block] ${name}_scan_q]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create [block] [$db findMaster [dict get $swaps $master]] $name]
        foreach pin {D CLK QN} {
            [$twin findITerm $pin] connect [dict get $nets $pin]
        }
        [$twin findITerm SE] connect $enable
        [$twin findITerm SI] connect [dict get $nets QN]
        incr swapped
    }

    set gates 0
    foreach inst [instances_of $gate_pattern] {
        set pin [$inst findITerm SE]
        set old [$pin getNet]
        if {$old eq $enable} continue
        $pin disconnect
        $pin connect $enable
        if {$old ne "NULL"} {
            remove_idle_driver $old
        }
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gates moved onto $enable_port"
    return $swapped
}

# Removes a tie cell or buffer that no longer drives anything, with its net.
proc remove_idle_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_idle_driver $input
    }
}

# Stitches the scan flops into chains by location. The flops are cut into bands of equal count
# from south to north, one chain a band. Each chain runs east along the lower half of its band
# and back west along the upper half, so that it starts and ends near the west edge, where its
# ports are. SDFH has only QN, so every stage inverts. Chain c uses the ports numbered first + c.
proc stitch_scan_chains {flops chains longest in_format out_format {first 0}} {
    set count [llength $flops]
    if {$count == 0} {
        error "scan: no flops to stitch"
    }
    if {$count > $chains * $longest} {
        error "scan: $count flops do not fit $chains chains of $longest"
    }
    set by_y [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] }]]

    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $chains}]
        set band [lrange $by_y $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

        set port [[block] findBTerm [format $in_format [expr {$first + $chain}]]]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [format $in_format [expr {$first + $chain}]]]
            $port connect $net
        }
        foreach entry $order {
            set flop [lindex $entry 0]
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
        }

        set port [[block] findBTerm [format $out_format [expr {$first + $chain}]]]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} {
            remove_idle_driver $old
        }
        puts "scan: chain [expr {$first + $chain}] has [llength $order] flops"
    }
}

# Follows a flop's clock pin back through buffers, inverters and clock gates to its port, and
# returns the port's name, or nothing if the trace ends elsewhere.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL" || $iterm eq ""} {
            set iterm {}
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                    set iterm $candidate
                    break
                }
            }
            if {$iterm eq ""} {
                return {}
            }
        }
    }
    return {}
}
