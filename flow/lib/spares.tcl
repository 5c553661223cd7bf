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
set spare_unit_least 50          ;# registers, below which a unit has no group of its own
set spare_unit_floor 2           ;# groups of every other unit, so that a two-bit fix fits
if {$spare_groups + $spare_cover_groups == 0} {
    puts "spares: none configured"
    return
}
set spare_reach [expr {$::env(SPARE_REACH_$::level) - $spare_reach_margin}]
if {![info exists spare_unit_clocks]} {
    set spare_unit_clocks {}
}

# REGISTERS
# A unit is the first part of a register's name, and a register is any cell with a CLK pin
# besides the clock gates. Each keeps the fence that holds it.
proc spare_fence_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        return {}
    }
    return $group
}

set registers {}
set unit_points [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    regexp {^[^./]+} [$inst getName] unit
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [spare_fence_of $inst]]
    dict lappend unit_points $unit $point
    lappend registers [list [$inst getName] {*}$point]
}
set unit_points [dict create {*}[concat {*}[lmap unit [lsort [dict keys $unit_points]] {
    list $unit [dict get $unit_points $unit]
}]]]

# SHARES
# Small units get none and are left to the coverage groups. Above the floor, each group goes
# to the unit with the most registers for each group it has.
proc spare_top_up {counts sizes total} {
    set given [tcl::mathop::+ 0 {*}[dict values $counts]]
    for {} {$given < $total} {incr given} {
        set busiest {}
        dict for {key size} $sizes {
            if {[dict get $counts $key] == 0 && $size < $::spare_unit_least} continue
            set load [expr {double($size) / max(1, [dict get $counts $key])}]
            if {$busiest eq {} || $load > [lindex $busiest 1]} {
                set busiest [list $key $load]
            }
        }
        dict incr counts [lindex $busiest 0]
    }
    return $counts
}

set unit_groups [dict create]
set unit_sizes [dict create]
dict for {unit points} $unit_points {
    dict set unit_sizes $unit [llength $points]
    dict set unit_groups $unit [expr {[llength $points] >= $spare_unit_least ? $spare_unit_floor : 0}]
}
set given [tcl::mathop::+ 0 {*}[dict values $unit_groups]]
if {$given > $spare_groups} {
    error "spares: units need $given groups, more than the $spare_groups configured"
}
set unit_groups [spare_top_up $unit_groups $unit_sizes $spare_groups]

# CLUSTERS
# A unit spread over fences first gives one group to each of its fences, largest first, so
# that every tap of the spine holds one. The rest follow the registers. Within a fence, median
# bisection across the longer side, with the groups split as evenly as the counts allow.
proc spare_bisect {points count} {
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
    concat [spare_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [spare_bisect [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc spare_clusters {points count} {
    set parts [dict create]
    foreach point $points {
        dict lappend parts [lindex $point 2] $point
    }
    set sizes [dict create]
    set counts [dict create]
    set given 0
    foreach entry [lsort -integer -decreasing -index 1 [lmap part [dict keys $parts] {
        list $part [llength [dict get $parts $part]]
    }]] {
        lassign $entry part size
        dict set sizes $part $size
        dict set counts $part [expr {$given < $count ? 1 : 0}]
        incr given [dict get $counts $part]
    }
    set counts [spare_top_up $counts $sizes $count]
    set clusters {}
    dict for {part number} $counts {
        if {$number == 0} continue
        foreach cluster [spare_bisect [dict get $parts $part] $number] {
            lappend clusters [list $part $cluster]
        }
    }
    return $clusters
}

# KEEP-OUTS
# Macros with their halos, hard blockages and the pin channel of each facing pair of macros.
# A macro's pins face the side that most of them lie nearest to, and the channel runs from
# that side to the next macro across whose own pins face back, over the span of both.
proc spare_pin_side {inst} {
    set box [$inst getBBox]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        dict incr votes [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

proc spare_pin_channels {macros} {
    set opposite {west east east west south north north south}
    set sides [dict create]
    foreach macro $macros {
        dict set sides $macro [spare_pin_side $macro]
    }
    set channels {}
    foreach macro $macros {
        set side [dict get $sides $macro]
        set box [$macro getBBox]
        set across {}
        foreach other $macros {
            if {$other eq $macro || [dict get $sides $other] ne [dict get $opposite $side]} continue
            set facing [$other getBBox]
            switch $side {
                east  { set gap [expr {[$facing xMin] - [$box xMax]}] }
                west  { set gap [expr {[$box xMin] - [$facing xMax]}] }
                north { set gap [expr {[$facing yMin] - [$box yMax]}] }
                south { set gap [expr {[$box yMin] - [$facing yMax]}] }
            }
            set overlap [expr {$side in {east west}
                ? min([$box yMax], [$facing yMax]) > max([$box yMin], [$facing yMin])
                : min([$box xMax], [$facing xMax]) > max([$box xMin], [$facing xMin])}]
            if {$gap < 0 || !$overlap} continue
            if {$across eq "" || $gap < [lindex $across 0]} {
                set across [list $gap $facing]
            }
        }
        if {$across eq ""} continue
        set facing [lindex $across 1]
        set x0 [expr {min([$box xMin], [$facing xMin])}]
        set y0 [expr {min([$box yMin], [$facing yMin])}]
        set x1 [expr {max([$box xMax], [$facing xMax])}]
        set y1 [expr {max([$box yMax], [$facing yMax])}]
        switch $side {
            east  { lappend channels [list [$box xMax] $y0 [$facing xMin] $y1] }
            west  { lappend channels [list [$facing xMax] $y0 [$box xMin] $y1] }
            north { lappend channels [list $x0 [$box yMax] $x1 [$facing yMin]] }
            south { lappend channels [list $x0 [$facing yMax] $x1 [$box yMin]] }
        }
    }
    return $channels
}

set spare_keepouts {}
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lappend spare_keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
        [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
set spare_channels [lsort -unique [spare_pin_channels $macros]]
foreach channel $spare_channels {
    puts [format "spares: pin channel (%.2f, %.2f) to (%.2f, %.2f) um kept clear" {*}[lmap value $channel { um $value }]]
}
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SPOTS
# A group takes two rows, one on top of the other, so that it also fits the narrow tap fences
# at the top. Its spot is the pair of rows nearest to a point (by Manhattan distance) with
# room for the wider half, clear of the keep-outs, of the groups placed so far and of every
# fence but its own. A group with a fence stays inside it and joins its group.
proc spare_free_spans {low high obstacles} {
    set spans {}
    set from $low
    foreach obstacle [lsort -integer -index 0 $obstacles] {
        lassign $obstacle left right
        if {$left > $from} {
            lappend spans [list $from [expr {min($left, $high)}]]
        }
        set from [expr {max($from, $right)}]
        if {$from >= $high} break
    }
    if {$from < $high} {
        lappend spans [list $from $high]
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

proc spare_spot {x y width fence channels} {
    set obstacles [concat $::spare_keepouts $::spare_taken]
    if {!$channels} {
        lappend obstacles {*}$::spare_channels
    }
    set homes {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$group eq $fence} {
                lappend homes $corners
            } else {
                lappend obstacles $corners
            }
        }
    }
    if {$homes eq ""} {
        set homes [list {}]
    }

    set rows_at [dict create]
    foreach row [[block] getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set rows [lsort -integer -index 1 [lmap row [[block] getRows] {
        list $row [expr {abs([[$row getBBox] yMax] - $y)}]
    }]]
    set best {}
    foreach home $homes {
        foreach entry $rows {
            lassign $entry row rise
            set box [$row getBBox]
            if {$best ne "" && $rise >= [lindex $best 0]} break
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
    }
    if {$best eq ""} {
        error "spares: no pair of rows has room for [um $width] um near ([um $x], [um $y]) um"
    }
    return [list [lindex $best 1] [lrange $best 2 3]]
}

proc spare_compare_widths {a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}

# INSERTION
# Each instance is named spare_g<group>_<kind>_<index>, and scripts find the spares by that
# prefix alone. Every input but the flops' clock goes low, half of them on each tie cell. The
# flops' clock goes to the port of their unit's clock. The clock tree stage takes the flops out
# while it builds the tree and then hangs them on a leaf. The cells and the tie nets are marked
# dont_touch, so that repair neither sizes, buffers nor removes them.
proc spare_group {x y fence clock {register {}}} {
    set db [ord::get_db]
    set name [format spare_g%02d $::spare_count]
    set insts {}
    foreach {kind cell number} $::spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_TAG)]
        for {set index 0} {$index < $number} {incr index} {
            lappend insts [odb::dbInst_create [block] $master ${name}_${kind}_$index]
        }
    }

    set clock_net [[[block] findBTerm $clock] getNet]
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

    # each cell to the row with less width so far
    set halves {{} {}}
    set widths {0 0}
    foreach inst [lsort -decreasing -command spare_compare_widths $insts] {
        set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset halves $side [concat [lindex $halves $side] [list $inst]]
        lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
    }
    # A register that no spot outside the pin channels brings within the reach, which happens
    # to the write data registers deep in a channel, takes a spot inside the channel.
    set width [tcl::mathfunc::max {*}$widths]
    lassign [spare_spot $x $y $width $fence 0] left rows
    set where ""
    if {$register ne ""} {
        lassign $register register_x register_y
        set spot_y [[[lindex $rows 0] getBBox] yMax]
        if {abs($left + $width / 2 - $register_x) + abs($spot_y - $register_y) > $::reach} {
            lassign [spare_spot $x $y $width $fence 1] left rows
            set where ", in a pin channel"
        }
    }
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
    set bottom [[lindex $rows 0] getBBox]
    set top [[lindex $rows 1] getBBox]
    lappend ::spare_taken [list $left [$bottom yMin] [expr {$left + $width}] [$top yMax]]
    foreach inst $insts {
        if {[string match *_flop_* [$inst getName]]} {
            lappend ::spare_flops $inst
        }
    }
    lappend ::spare_insts {*}$insts
    lappend ::spare_nets {*}$low
    incr ::spare_count
    return [format "%s at (%.2f, %.2f) um, %.2f um from the point%s%s, flops on %s" $name \
        [um $left] [um [$bottom yMin]] [um [expr {abs($left + $width / 2 - $x) + abs([$bottom yMax] - $y)}]] \
        [expr {$fence eq "" ? "" : ", in fence [$fence getName]"}] $where $clock]
}

proc spare_centroid {points} {
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}

set reach [dbu $spare_reach]
set spare_count 0
set spare_taken {}
set spare_flops {}
set spare_insts {}
set spare_nets {}
dict for {unit count} $unit_groups {
    puts "spares: $unit, [dict get $unit_sizes $unit] registers, $count groups"
    set clock [expr {[dict exists $spare_unit_clocks $unit] ? [dict get $spare_unit_clocks $unit] : "clk"}]
    foreach entry [spare_clusters [dict get $unit_points $unit] $count] {
        lassign $entry fence cluster
        puts "spares: [spare_group {*}[spare_centroid $cluster] $fence $clock] for [llength $cluster] registers"
    }
}

# REACH
# Each register's distance, along x plus y, from its centre to the nearest spare flop's
# centre. The reach is planned short of the specification's by a margin, because the clock
# tree and repair still move the registers.
proc spare_distances {} {
    set points [lmap flop $::spare_flops {
        set box [$flop getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    lmap register $::registers {
        lassign $register name x y
        set nearest {}
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        list $name $x $y [lindex $register 3] $nearest
    }
}

# COVERAGE
# Each coverage group goes to the farthest register, at the centre of the registers beyond the
# reach that lie within the reach of it, inside its fence if it has one.
for {set cover 0} {$cover < $spare_cover_groups} {incr cover} {
    set distances [lsort -real -decreasing -index 4 [spare_distances]]
    lassign [lindex $distances 0] name x y fence farthest
    set near {}
    foreach entry $distances {
        lassign $entry other ox oy ofence distance
        if {$distance <= $reach} break
        if {$ofence eq $fence && abs($ox - $x) + abs($oy - $y) <= $reach} {
            lappend near [list $ox $oy]
        }
    }
    if {$near eq ""} {
        set near [list [list $x $y]]
    }
    puts [format "spares: coverage for %s at %.2f um, %d registers beyond %.1f um near it" $name \
        [um $farthest] [llength $near] $spare_reach]
    puts "spares: [spare_group {*}[spare_centroid $near] $fence clk [list $x $y]]"
}

# LEGALIZE
# Every other cell is locked while the spares are legalized, so that they take the gaps near
# their spots and nothing else moves.
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set distances [lsort -real -index 4 [spare_distances]]
set farthest [lindex $distances end]
set percentile [lindex $distances [expr {min([llength $distances] - 1, int(0.99 * [llength $distances]))}] 4]
puts [format "spares: reach %.1f um at most (%s), 99th percentile %.1f um, planned %.1f um" \
    [um [lindex $farthest 4]] [lindex $farthest 0] [um $percentile] $spare_reach]
set beyond [llength [lmap entry $distances { expr {[lindex $entry 4] > $reach ? 1 : [continue]} }]]
if {$beyond} {
    error [format "spares: %d registers lie beyond the planned reach of %.1f um after %d coverage groups,\
        %s by %.1f um" $beyond $spare_reach $spare_cover_groups [lindex $farthest 0] \
        [expr {[um [lindex $farthest 4]] - $spare_reach}]]
}

# The supply pins are joined first, since a dont_touch instance takes no new connection.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: $spare_count groups ($spare_groups by registers, $spare_cover_groups for coverage),\
    [llength $spare_insts] cells, [llength $spare_nets] tie nets"
