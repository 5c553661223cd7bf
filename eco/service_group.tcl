source [file join [file dirname [file normalize [info script]]] .. flow service_group setup.tcl]
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set reports $::level_dir/reports
file mkdir $reports

# START
# Release 1.1's routed, filled partition, as the sign-off read it.
load_clocked_stage 6_final
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_dir/6_final.spef
}
read_clocked_constraints
report_corners eco_before

set base_insts {}
foreach inst [[block] getInsts] {
    dict set base_insts [$inst getName] [$inst getMaster]
}
flow_hook eco_open

# NAMES
# The netlists write a bracket in an instance or net name plainly, and the database escapes it.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    foreach candidate [list [db_name $name] $name] {
        set net [[block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}

# Ports enter through their buffer, so logic joins the buffer's output.
proc port_net {name} {
    set net [[[block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc edit_net {kind args} {
    switch $kind {
        new {
            set name [lindex $args 0]
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
            }
            return $net
        }
        net {
            return [find_net [lindex $args 0]]
        }
        pin {
            lassign $args inst pin
            set iterm [[find_inst $inst] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[string map {[ _ ] _ $ _} $inst]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_net [lindex $args 0]]
        }
        clock {
            return [[[find_inst [lindex $args 0]] findITerm CLK] getNet]
        }
        default {
            error "eco: cannot read a net of kind $kind"
        }
    }
}

# EDITS
# The table written from the two netlists: new cells, their pins, and the registers whose data
# input moves to new logic.
set db [ord::get_db]
set added {}
set rewired {}
set old_nets {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create [block] [$db findMaster $master] [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco: cannot create $name of $master"
            }
            lappend added $inst
        }
        pin {
            set iterm [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
            $iterm connect [edit_net {*}[lrange $fields 3 end]]
        }
        rewire {
            set inst [find_inst [lindex $fields 1]]
            set iterm [$inst findITerm [lindex $fields 2]]
            set net [edit_net {*}[lrange $fields 3 end]]
            if {[$iterm getNet] eq $net} continue
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $net
            lappend rewired $inst
        }
        default {
            error "eco: cannot read the line '$line'"
        }
    }
}
close $file
puts "eco: [llength $added] cells added, [llength $rewired] registers rewired"


# RELINK
# Where the change only moves a register's logic onto other inputs, the routed logic is kept
# and its pins move: the residence's subtractor takes the count plus offset in place of the
# count. Every moved pin must belong to logic that serves only that register.
proc is_buffer {inst} {
    string match {[BH][UB]*} [[$inst getMaster] getName]
}

# The register behind a net, through buffers and inverters, with the number of inversions.
proc is_repeater {inst} {
    expr {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]}
}

proc leaf_register {net pattern} {
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp $pattern [$inst getName] -> index]} {
            return [list $index [expr {$inversions % 2}]]
        }
        if {![is_repeater $inst]} {
            return {}
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return {}
}

set relink_target {^u_egress\.u_pcr\.residence\\\[}
set relink_old {^u_bus\.master_time\\\[(\d+)\\\]}
set relink_new {^u_egress\.u_pcr\.time_ahead\\\[(\d+)\\\]}
set cone [dict create]
set frontier [lmap inst [[block] getInsts] {
    expr {[regexp $relink_target [$inst getName]] ? [[$inst findITerm D] getNet] : [continue]} }]
set targets [llength $frontier]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $cone [$inst getName]] || [string match SDF* $master] || [string match ICG* $master]
        || [[$inst getMaster] isBlock]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
set new_leaf [dict create]
foreach inst $added {
    if {[regexp $relink_new [$inst getName] -> index]} {
        dict set new_leaf $index $inst
    }
}
set moved 0
dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set leaf [leaf_register [$iterm getNet] $relink_old]
        if {$leaf eq "" || [is_repeater $inst]} continue
        lassign $leaf index inverted
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {![dict exists $cone [$other getName]] && ![regexp $relink_target [$other getName]]} {
                    error "eco: [$inst getName] also serves [$other getName], so its pins cannot move"
                }
            }
        }
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        set output [[dict get $new_leaf $index] findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create [block] "eco_time_ahead_$index"]
        }
        set net [$output getNet]
        if {$inverted} {
            set name "eco_time_ahead_inverter_$index"
            set inverter [[block] findInst $name]
            if {$inverter eq "NULL"} {
                set inverter [odb::dbInst_create [block] [$db findMaster INVx2_ASAP7_75t_R] $name]
                [$inverter findITerm A] connect $net
                [$inverter findITerm Y] connect [odb::dbNet_create [block] "${name}_y"]
                lappend added $inverter
            }
            set net [[$inverter findITerm Y] getNet]
        }
        $iterm connect $net
        incr moved
    }
}
puts "eco: $moved pins of the $targets registers' logic ([dict size $cone] cells) moved to $relink_new"

# DEAD LOGIC
# Gates whose outputs now drive nothing are removed, back to the registers, and listed.
set removed {}
proc sweep {name} {
    global removed
    set net [[block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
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
    set master [$driver getMaster]
    if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
        || [string match {ICG*} [$master getName]]} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}
foreach net [lsort -unique $old_nets] {
    sweep $net
}
set file [open $reports/eco_removed.tsv w]
foreach entry $removed {
    puts $file [join $entry \t]
}
close $file
puts "eco: [llength $removed] cells removed, no longer read"

# PLACEMENT
# The router places the new cells beside the logic that they connect to, with every cell of the
# release held in place, and routes them globally (the placement hook). Clock and scan pins are
# joined after, from where the new cells landed.
proc place_at {inst others} {
    set xs {}
    set ys {}
    foreach other $others {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [[block] getInsts] {
    if {![dict exists $base_insts [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
    lappend held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
flow_hook eco_place
if {![info exists ::eco_placed]} {
    error "eco: no step placed the new cells"
}

# CLOCK AND SCAN PINS OF NEW CELLS
# A new clock gate hangs on the leaf of the nearest clock gate of the release, and a new
# register takes the scan enable of the nearest register.
proc nearest {inst pattern} {
    lassign [$inst getLocation] x y
    set best {}
    set distance {}
    foreach other [[block] getInsts] {
        if {$other eq $inst || ![string match $pattern [[$other getMaster] getName]]
            || [dict exists $::new_names [$other getName]]} continue
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance eq "" || $d < $distance} {
            set best $other
            set distance $d
        }
    }
    return $best
}
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}

set gates {}
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    # The gate drives its registers through a buffer, as the tree's gates do.
    set buffer [odb::dbInst_create [block] [$db findMaster BUFx8_ASAP7_75t_L] [$gate getName]_buffer]
    set gated [[$gate findITerm GCLK] getNet]
    set leaf [odb::dbNet_create [block] eco_[string map {. _ [ _ ] _ \\ _} [$gate getName]]_leaf]
    foreach flop $flops {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    place_at $buffer [list $gate]
    lappend added $buffer
    dict set new_names [$buffer getName] 1
    set reference [nearest $gate ICG*]
    [$gate findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$gate findITerm SE] connect [[$reference findITerm SE] getNet]
    puts "eco: [$gate getName] takes the clock of [$reference getName]"
}
foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect [[[nearest $inst SDF*] findITerm SE] getNet]
    }
}

# A new register that the netlist clocks from the port takes the leaf of the nearest register
# that no clock gate drives, so that it sees the tree's insertion delay. Each leaf takes at most
# four new registers, to keep its slew.
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return 0
        }
        set net [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return 1
}
set root [port_net clk]
set leaf_loads [dict create]
set leaf_limit 4
foreach inst $added {
    if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $root} continue
    lassign [$inst getLocation] x y
    set best {}
    set distance {}
    foreach other [[block] getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || [dict exists $new_names [$other getName]]} continue
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        set leaf [[$other findITerm CLK] getNet]
        if {[dict exists $leaf_loads [$leaf getName]] && [dict get $leaf_loads [$leaf getName]] >= $leaf_limit} continue
        if {($distance eq "" || $d < $distance) && [ungated $other]} {
            set best $other
            set distance $d
        }
    }
    set iterm [$inst findITerm CLK]
    set leaf [[$best findITerm CLK] getNet]
    $iterm disconnect
    $iterm connect $leaf
    dict incr leaf_loads [$leaf getName]
}

# SCAN
# The new registers join the chain of the nearest register, after it, while that chain stays
# within the specification's 300 flops.
# The scan input of a flop, or the flop that a net reaches through buffers and inverters.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_successor [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

proc scan_predecessor {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return $inst
    }
    if {[is_repeater $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                return [scan_predecessor [$iterm getNet]]
            }
        }
    }
    return {}
}

proc chain_of {flop} {
    set chain [list $flop]
    for {set inst [scan_predecessor [[$flop findITerm SI] getNet]]} {$inst ne ""} \
        {set inst [scan_predecessor [[$inst findITerm SI] getNet]]} {
        set chain [linsert $chain 0 $inst]
    }
    for {set si [scan_successor [[$flop findITerm QN] getNet]]} {$si ne ""} \
        {set si [scan_successor [[[$si getInst] findITerm QN] getNet]]} {
        lappend chain [$si getInst]
    }
    return $chain
}

# New registers are chained leaf by leaf, so that a scan link mostly joins two registers of one
# leaf and needs no hold buffer.
proc leaf_order {a b} {
    set order [string compare [[[$a findITerm CLK] getNet] getName] [[[$b findITerm CLK] getNet] getName]]
    if {$order != 0} {
        return $order
    }
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
set new_flops [lsort -command leaf_order [lmap inst $added {
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set chain_limit 300
while {[llength $new_flops]} {
    lassign [[lindex $new_flops 0] getLocation] x y
    set nearest {}
    foreach inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
        lassign [$inst getLocation] fx fy
        lappend nearest [list $inst [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    set host {}
    foreach entry [lsort -integer -index 1 $nearest] {
        set room [expr {$chain_limit - [llength [chain_of [lindex $entry 0]]]}]
        if {$room >= min(8, [llength $new_flops])} {
            set host [lindex $entry 0]
            break
        }
    }
    if {$host eq ""} {
        error "eco: no chain has room for [llength $new_flops] registers"
    }
    set group [lrange $new_flops 0 [expr {$room - 1}]]
    set new_flops [lrange $new_flops $room end]

    set host_net [[$host findITerm QN] getNet]
    set follower [scan_successor $host_net]
    if {$follower eq ""} {
        error "eco: the chain of [$host getName] ends at it"
    }
    set net $host_net
    foreach flop $group {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set old [[$follower getNet] getName]
    $follower disconnect
    $follower connect $net
    sweep $old
    puts "eco: [llength $group] registers join the chain of [$host getName], now [llength [chain_of $host]] flops"
}

# ROUTING
# The cells of the release are set back to their own status once the new ones are routed.
flow_hook eco_route
if {![info exists ::eco_routed]} {
    error "eco: no step routed the new cells"
}

# TIMING
# Setup of the new paths is repaired on the extraction (the repair hook). Hold is then mended as the flow's own
# ECO stage mends it, one buffer at a time in front of the worst end under the margin, on
# OpenROAD's extraction, so that the release's own paths keep their buffers as they are.
flow_hook eco_repair
report_corners eco_setup
save_stage 6_eco_routed
time_extracted 6_eco_routed
read_clocked_constraints
repair_hold_on_extraction 6_eco_hold 9.0 $reports 400
report_corners eco_repaired

# ANTENNAS
set violations [check_antennas]
if {$violations > 0} {
    repair_antennas
    detailed_route
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 6_1_fill
estimate_parasitics -placement
read_clocked_constraints
check_stage 1
