source [file join [file dirname [file normalize [info script]]] .. flow service_group setup.tcl]
source $here/../lib/clocked.tcl

set clock_wire_layer M5
set reports $::level_dir/reports
file mkdir $reports

# START
# Release 2.0's final partition, timed on its own extraction.
load_clocked_stage 6_final
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_dir/6_final.spef
}
read_clocked_constraints
report_corners eco_before

# NAMES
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPARES
# Free spares by kind, found by their prefix. A gate of the fix takes the free spare of a kind
# that can serve it nearest to the pins of its input nets plus its register. AOI22 and OAI22 serve as NOR2 or
# NAND2, and cost a little more, so that they stay for where no plain gate is near.
set free [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^spare_g(\d\d)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
        dict lappend free $kind $inst
    }
}
set serves {
    NOR2  {nor2 0 aoi22 2000 oai22 2000}
    NAND2 {nand2 0 aoi22 2000 oai22 2000}
    AND2  {ao22 0}
}

# Inputs of each kind of cell for each use, by the index of the input net. Pins not named stay
# on the group's tie net, which is low: AOI22 = !(A1 A2 + B1 B2), OAI22 = !((A1 + A2)(B1 + B2)).
set wiring {
    nor2,NOR2   {A 0 B 1}
    nand2,NAND2 {A 0 B 1}
    aoi22,NOR2  {A1 0 A2 0 B1 1 B2 1}
    aoi22,NAND2 {A1 0 A2 1}
    oai22,NOR2  {A1 0 A2 1 B1 0 B2 1}
    oai22,NAND2 {A1 0 B1 1}
    ao22,AND2   {A1 0 A2 1}
}

set taken {}
set changed [dict create]
set tie_nets {}

proc take_spare {use inputs target output_name {pull 1.0}} {
    global free serves wiring taken changed tie_nets
    set best {}
    foreach {kind penalty} [dict get $serves $use] {
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
            set place [centre $inst]
            set cost [expr {$pull * [distance $place $target] + $penalty}]
            foreach net [lsort -unique $inputs] {
                set cost [expr {$cost + [net_reach $net $place]}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst $kind]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare serves $use"
    }
    lassign $best cost inst kind
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]

    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_g*_low_* [$net getName]]} {
            lappend tie_nets $net
            $net setDoNotTouch 0
            dict set changed [$net getName] "tie net of a taken spare"
        }
    }
    foreach {pin which} [dict get $wiring $kind,$use] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [lindex $inputs $which]
    }
    set output [odb::dbNet_create [block] $output_name]
    [$inst findITerm Y] connect $output
    dict set changed $output_name "new net"
    foreach net $inputs {
        if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] "new load"
        }
    }
    regexp {^spare_g(\d\d)_} [$inst getName] -> group
    lappend taken [list [$inst getName] $kind $group $use $output_name]
    return $output
}

# The wire that a new load adds to a net, estimated as the distance to the net's nearest pin.
proc net_reach {net place} {
    set nearest {}
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $place]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    if {$nearest eq ""} {
        error "eco: net [$net getName] has no pins"
    }
    return $nearest
}

# FIX
# Each register's next state gains the term "PID is not 0x1FFF". A register's D pin takes its
# next state and its QN pin the inverted state, so the PID registers' QN nets carry the inverted
# bits and the AND of all 13 bits is a NOR tree. The gate at the D pin ANDs the old next state
# with the tree's "not null". The first gates go beside the PID registers: drawn towards the far
# register, the hit tree's first gates took QN nets across the table's pin channel, where the
# router left violations. The PID bits are taken from the QN nets and not from the true copies
# on the data_7 D pins, which crowd the pins of spare_g26 (52 violations).
proc null_fix {prefix register sources} {
    set flop [find_inst $register]
    set target [centre $flop]
    set bits {}
    foreach bit {72 73 74 75 76 77 78 79 80 81 82 83 84} {
        lappend bits [[[find_inst [format $sources $bit]] findITerm QN] getNet]
    }

    set pairs {}
    foreach {low high} [lrange $bits 0 11] index {0 1 2 3 4 5} {
        lappend pairs [take_spare NOR2 [list $low $high] $target ${prefix}_pair_$index 0.0]
    }
    set quads {}
    foreach {low high} $pairs index {0 1 2} {
        lappend quads [take_spare NAND2 [list $low $high] $target ${prefix}_quad_n_$index]
    }
    set eight [take_spare NOR2 [lrange $quads 0 1] $target ${prefix}_eight]
    set five [take_spare NOR2 [list [lindex $quads 2] [lindex $bits 12]] $target ${prefix}_five]
    set not_null [take_spare NAND2 [list $eight $five] $target ${prefix}_not_null]

    set data [$flop findITerm D]
    set old [$data getNet]
    $data disconnect
    set next [take_spare AND2 [list $old $not_null] $target ${prefix}_next]
    $data connect $next
    dict set ::changed [$old getName] "D pin moved to the gate"
    puts "eco: $register takes its next state from ${prefix}_next"
}

null_fix eco_hit_null {u_table.hit_7$_SDFF_PP0_} {u_table.data_6[%d]$_DFF_P_}
null_fix eco_miss_null {u_manager.miss_event$_SDFF_PP0_} {u_table.data_7[%d]$_DFF_P_}

foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# CHANGED NETS
# Every net whose pins changed is routed again, and only those. They keep their wires, which the
# router takes as its start: it keeps most of them and mends the ends at the moved pins. With
# their wires removed, the nets into the crowded compare logic did not route again beside
# fixed neighbours (200 violations left).
set file [open $reports/eco_spares.tsv w]
puts $file "# taken spares, written by the release 2.1 ECO stage (eco/service_group.tcl)"
puts $file [join {name kind group used_as output_net} \t]
foreach entry $taken {
    puts $file [join $entry \t]
}
close $file

set file [open $reports/eco_nets.tsv w]
puts $file "# rerouted nets, written by the release 2.1 ECO stage (eco/service_group.tcl)"
puts $file [join {name reason} \t]
set list [open $reports/eco_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file [join [list $name [dict get $changed $name]] \t]
    puts $list $name
}
close $file
close $list

set groups [lsort -unique [lmap entry $taken { lindex $entry 2 }]]
puts "eco: [llength $taken] spares taken from groups [join $groups {, }], [dict size $changed] nets to route"

write_def $::level_dir/6_eco_edited.def
