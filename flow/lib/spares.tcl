# GROUP
# kind, cell and count of one group, all in the flops' flavour. AO22 with a spare inverter on
# one select serves as the 2:1 mux that the kit lacks.
set spare_kinds {
    inv   INVx2   2
    buf2  BUFx2   1
    buf4  BUFx4   1
    nand2 NAND2x1 2
    nor2  NOR2x1  2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xor2  XOR2x1  1
    ao22  AO22x1  1
    flop  SDFHx1  2
    tie   TIELOx1 2
}
set spare_busy_unit 300          ;# registers, above which a unit gets two groups at least

# UNITS
# A unit is the first part of a register's name, and a register is any cell with a CLK pin
# besides the clock gates.
set unit_points [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    regexp {^[^./]+} [$inst getName] unit
    set box [$inst getBBox]
    dict lappend unit_points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unit_points [dict create {*}[concat {*}[lmap unit [lsort [dict keys $unit_points]] {
    list $unit [dict get $unit_points $unit]
}]]]

# SHARES
# After the minimum, each group goes to the unit with the most registers for each group it has.
set unit_groups [dict create]
dict for {unit points} $unit_points {
    dict set unit_groups $unit [expr {[llength $points] > $spare_busy_unit ? 2 : 1}]
}
set given [tcl::mathop::+ {*}[dict values $unit_groups]]
if {$given > $spare_groups} {
    error "spares: [dict size $unit_groups] units need $given groups, more than the $spare_groups configured"
}
for {} {$given < $spare_groups} {incr given} {
    set busiest {}
    dict for {unit points} $unit_points {
        set load [expr {double([llength $points]) / [dict get $unit_groups $unit]}]
        if {$busiest eq {} || $load > [lindex $busiest 1]} {
            set busiest [list $unit $load]
        }
    }
    dict incr unit_groups [lindex $busiest 0]
}

# CLUSTERS
# Median bisection across the longer side, with the groups split as evenly as the counts allow.
proc spare_clusters {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [spare_clusters [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [spare_clusters [lrange $sorted $cut end] [expr {$count - $first}]]
}

# SPOTS
# A group takes two rows, one on top of the other, so that it also fits the narrow tap fences
# at the top. Its spot is the pair of rows nearest to a point (by Manhattan distance) with
# room for the wider half, clear of macros with their halos, hard blockages and fences. A
# point inside a fence takes a spot inside that fence, whose group the spares then join.
proc spare_free_spans {low high obstacles} {
    set spans [list [list $low $high]]
    foreach obstacle $obstacles {
        lassign $obstacle left right
        set spans [concat {*}[lmap span $spans {
            lassign $span from to
            if {$right <= $from || $left >= $to} {
                list $span
            } else {
                set parts {}
                if {$left > $from} { lappend parts [list $from $left] }
                if {$right < $to} { lappend parts [list $right $to] }
                set parts
            }
        }]]
    }
    return $spans
}

proc spare_common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set from [expr {max([lindex $a 0], [lindex $b 0])}]
            set to [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$from < $to} {
                lappend common [list $from $to]
            }
        }
    }
    return $common
}

proc spare_row_spans {row home obstacles} {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    if {$home ne ""} {
        lassign $home x0 y0 x1 y1
        if {[$box yMin] < $y0 || [$box yMax] > $y1} {
            return {}
        }
        set low [expr {max($low, $x0)}]
        set high [expr {min($high, $x1)}]
    }
    set across {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend across [list $x0 $x1]
        }
    }
    spare_free_spans $low $high $across
}

proc spare_box_contains {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc spare_spot {x y width} {
    set fences {}
    set home {}
    set fence {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[spare_box_contains $corners $x $y]} {
                set home $corners
                set fence $group
            } else {
                lappend fences $corners
            }
        }
    }
    set obstacles $fences
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend obstacles [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set rows_at [dict create]
    foreach row [[block] getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set best {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set rise [expr {abs([$box yMax] - $y)}]
        if {$best ne "" && $rise >= [lindex $best 0]} continue
        if {![dict exists $rows_at [$box yMax]]} continue
        set step [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set lower [spare_row_spans $row $home $obstacles]
        foreach above [dict get $rows_at [$box yMax]] {
            foreach span [spare_common_spans $lower [spare_row_spans $above $home $obstacles]] {
                lassign $span from to
                set first [expr {$origin + int(ceil(double($from - $origin) / $step)) * $step}]
                set last [expr {$origin + int(floor(double($to - $width - $origin) / $step)) * $step}]
                if {$first > $last} continue
                set left [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
                set left [expr {min(max($left, $first), $last)}]
                set distance [expr {abs($left + $width / 2 - $x) + $rise}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $left $row $above]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no pair of rows has room for [um $width] um near ([um $x], [um $y]) um"
    }
    return [list [lindex $best 1] [lrange $best 2 3] $fence]
}

proc spare_compare_widths {a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}

# INSERTION
# Each instance is named spare_g<group>_<kind>_<index>, and scripts find the spares by that
# prefix alone. Every input but the flops' clock goes low, half of them on each tie cell. The
# flops' clock joins clk ahead of the tree, which then balances them. The cells and the tie nets
# are marked dont_touch, so that repair neither sizes, buffers nor removes them.
set db [ord::get_db]
set clock_net [[[block] findBTerm clk] getNet]
set group 0
set spare_insts {}
set spare_nets {}
dict for {unit count} $unit_groups {
    set clusters [spare_clusters [dict get $unit_points $unit] $count]
    puts "spares: $unit, [llength [dict get $unit_points $unit]] registers, $count groups"
    foreach cluster $clusters {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
        set name [format spare_g%02d $group]

        set insts {}
        foreach {kind cell number} $spare_kinds {
            set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_TAG)]
            for {set index 0} {$index < $number} {incr index} {
                lappend insts [odb::dbInst_create [block] $master ${name}_${kind}_$index]
            }
        }

        set ties [lmap inst $insts { expr {[string match *_tie_* [$inst getName]] ? $inst : [continue]} }]
        set low [lmap tie $ties { odb::dbNet_create [block] ${name}_low_[lsearch $ties $tie] }]
        set inputs {}
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    lappend inputs $iterm
                }
            }
        }
        foreach tie $ties net $low {
            [$tie findITerm L] connect $net
        }
        set half [expr {([llength $inputs] + 1) / 2}]
        for {set index 0} {$index < [llength $inputs]} {incr index} {
            [lindex $inputs $index] connect [lindex $low [expr {$index < $half ? 0 : 1}]]
        }

        # The cells are dealt to the two rows, each to the row with less width so far.
        set halves {{} {}}
        set widths {0 0}
        foreach inst [lsort -decreasing -command spare_compare_widths $insts] {
            set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
            lset halves $side [concat [lindex $halves $side] [list $inst]]
            lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
        }
        lassign [spare_spot $x $y [tcl::mathfunc::max {*}$widths]] left rows fence
        foreach row $rows half $halves {
            set cursor $left
            foreach inst $half {
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor [lindex [$row getOrigin] 1]
                $inst setPlacementStatus PLACED
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
                if {$fence ne ""} {
                    $fence addInst $inst
                }
            }
        }
        set box [[lindex $rows 0] getBBox]
        puts [format "spares: %s at (%.2f, %.2f) um for %d registers, %.2f um from their centre%s" $name \
            [um $left] [um [$box yMin]] [llength $cluster] \
            [um [expr {abs($left + [tcl::mathfunc::max {*}$widths] / 2 - $x) + abs([$box yMax] - $y)}]] \
            [expr {$fence eq "" ? "" : ", in fence [$fence getName]"}]]
        lappend spare_insts {*}$insts
        lappend spare_nets {*}$low
        incr group
    }
}

# The supply pins are joined first, since a dont_touch instance takes no new connection.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: $group groups, [llength $spare_insts] cells, [llength $spare_nets] tie nets"
