# CORNERS
# From the clock tree on, one session times the slow and the fast corner together. The macros'
# views are typical only, so each corner reads the same file.
proc read_corners {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) [block_views BLOCK_LEF_FILES]] {
        read_lef $lef
    }
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set libs $::env([string toupper $corner]_LIB_FILES)
        foreach lib [concat $libs $::env(MACRO_LIB_FILES) [block_views BLOCK_LIB_FILES]] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform estimates clock wires at 51 ohm/um. The tree is estimated on M5, one of its
# routing layers, which has 19.
proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Port budgets count from the mean arrival of the tree, so the constraints are read once the
# tree and the parasitics that time it are in place.
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
}

proc load_clocked_stage {name} {
    read_corners
    read_db $::level_dir/$name.odb
    set_wires_and_cells
    set_clock_wires
    set_layers
}

# The routed layout is extracted by OpenROAD's own extractor in a session of its own, as the
# sign-off extracts it. The router's extractor leaves out the coupling to wires two layers
# away, which the kit's rules hold, and read the top's clock trunks on M7 over the M5 wiring
# of the west strip about 14% light, so that its clk registers came out 33 ps early at SS
# (run 19). Both corners read the same file, since the kit has one set of rules.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc time_extracted {name} {
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES) [block_views BLOCK_LEF_FILES]]
    set ::env(EXTRACT_DEF) $::level_dir/$name.def
    set ::env(EXTRACT_SPEF) $::level_dir/$name.spef
    exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $::extract_script \
        > $::level_dir/logs/${name}_extract.log 2>@1
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::level_dir/$name.spef
    }
}

# PORTS
# The scan chains are stitched after the port buffers went in, so the last flop of a chain can
# drive its scan_out port and its own logic on one net. Each output port whose net has another
# load, or a driver that is no buffer, gets a buffer of its own beside the pin.
proc buffer_bare_outputs {cell} {
    set master [[ord::get_db] findMaster $cell]
    set core [[block] getCoreArea]
    set added 0
    foreach port [[block] getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue

        set name [$port getName]
        set buffer [odb::dbInst_create [block] $master port_buffer_$added]
        set fed [odb::dbNet_create [block] port_net_$added]
        $port disconnect
        $port connect $fed
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $fed
        set box [$port getBBox]
        set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "ports: $added output ports got a buffer of their own"
    return $added
}

# REPAIR
proc repair_both {} {
    repair_timing -setup -setup_margin $::setup_margin
    set ::hold_options [list -hold_margin $::hold_margin -setup_margin $::setup_margin]
    flow_hook hold_options
    repair_timing -hold {*}$::hold_options
}

# REPORTS
# One line per corner and side, in ps, then the paths behind them.
proc report_corners {stage} {
    set reports $::level_dir/reports
    file mkdir $reports
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {side name} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%s %s %s: worst %.1f total %.1f" $stage $corner $name $worst $total]
        }
        report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/${stage}_hold_$corner.txt
    }
    report_clock_skew -digits 1 > $reports/${stage}_skew.txt
    report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
}

# CHAIN ORDER BY CLOCK TREE
# Stitching by location puts neighbours on different leaves of the tree that is built later,
# so most links launch and capture on branches that share only the upper tree, and their skew
# and derate took over 2,000 hold buffers in each group (run 18). Once the tree exists the
# chains are stitched again in the order of a walk down the tree: the flops of one leaf follow
# each other, and the branches under one parent follow each other from the latest to the
# earliest, so that a link that crosses branches launches late and captures early. Shift runs
# at 100 MHz, so the setup that this costs is of no concern. The chains keep their ports and
# count, and are cut into runs of equal length. Needs the clocks propagated.
proc restitch_scan_chains {flops clock_port chains in_format out_format {first 0}} {
    set count [llength $flops]
    set longest [expr {int(ceil(double($count) / $chains))}]
    if {$longest > $::scan_chain_longest} {
        error "scan: $count flops do not fit $chains chains of $::scan_chain_longest"
    }
    set wanted [dict create]
    foreach flop $flops {
        dict set wanted $flop [early_arrival $flop CLK]
    }

    # ENDS OF EACH CHAIN
    # The head is the net that feeds the chain's first SI, found from the scan_in port through
    # buffers. The tail is the input of the scan_out port's buffer, or the port itself.
    set heads {}
    set tails {}
    for {set chain $first} {$chain < $first + $chains} {incr chain} {
        set port [[block] findBTerm [format $in_format $chain]]
        set net [$port getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1 && [[$loads getInst] findITerm SI] eq "NULL"
                && [string match BUF* [[[$loads getInst] getMaster] getName]]} {
                set net [[[$loads getInst] findITerm Y] getNet]
                continue
            }
            break
        }
        lappend heads $net
        set port [[block] findBTerm [format $out_format $chain]]
        set driver {}
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend tails [$driver findITerm A]
        } else {
            lappend tails $port
        }
    }

    # UNSTITCH
    # Buffers that only fed a scan input go with the old links.
    set fed {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {$net ne "NULL"} {
            lappend fed $net
        }
    }
    # A head that fed two chains through buffers stays, though both its buffers go.
    foreach net [lsort -unique $fed] {
        remove_idle_buffer $net $heads
    }

    # ENDS
    # Each chain starts and ends on a flop next to the west edge, where its ports are, so that
    # the ports' paths stay short. These flops are taken out of the walk.
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] }]]
    set ends [lsort -integer -index 1 [lmap entry [lrange $by_x 0 [expr {2 * $chains - 1}]] {
        list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 1]
    }]]
    foreach entry $ends {
        dict unset wanted [lindex $entry 0]
    }

    # WALK
    set root [[[block] findBTerm $clock_port] getNet]
    set order {}
    set ::scan_walk_arrival [dict create]
    walk_clock_tree $root $wanted order
    if {[llength $order] != $count - 2 * $chains} {
        error "scan: the walk down the $clock_port tree reached [llength $order] of [expr {$count - 2 * $chains}] flops"
    }

    # CUT AND STITCH
    # The end flops go to the ports in order of height, two a chain.
    set inner [llength $order]
    set runs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set run [lrange $order [expr {$chain * $inner / $chains}] [expr {($chain + 1) * $inner / $chains - 1}]]
        lassign [lrange $ends [expr {2 * $chain}] [expr {2 * $chain + 1}]] head tail
        lappend runs [list 0 [concat [list [lindex $head 0]] $run [list [lindex $tail 0]]]]
    }
    set ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set box [[[block] findBTerm [format $in_format [expr {$first + $chain}]]] getBBox]
        lappend ports [list [$box yMin] $chain]
    }
    set ports [lsort -integer -index 0 $ports]
    set crossings 0
    foreach port $ports entry $runs {
        set chain [lindex $port 1]
        set net [lindex $heads $chain]
        set leaf {}
        foreach flop [lindex $entry 1] {
            set si [$flop findITerm SI]
            $si connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [$flop getName]_scan_q]
                [$flop findITerm QN] connect $net
            }
            set this [[$flop findITerm CLK] getNet]
            if {$leaf ne "" && $this ne $leaf} {
                incr crossings
            }
            set leaf $this
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $net
        puts "scan: chain [expr {$first + $chain}] has [llength [lindex $entry 1]] flops"
    }
    puts "scan: $count flops on $clock_port in $chains chains, $crossings links cross from one leaf net to another"
    return $crossings
}

# Removes a buffer chain that no longer drives anything, from the given net back, and stops at
# the nets to keep.
proc remove_idle_buffer {net {keep {}}} {
    if {[llength [$net getBTerms]] > 0 || $net in $keep} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_idle_buffer $input $keep
    }
}

# Appends the wanted flops below a clock net to the named list: the net's own flops from the
# latest to the earliest, then each branch below it whole, latest first.
proc walk_clock_tree {net wanted list_name} {
    upvar 1 $list_name order
    set sinks {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $wanted $inst]} {
            if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
            lappend sinks [list $inst [dict get $wanted $inst]]
            continue
        }
        if {![is_clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set below [$output getNet]
                set mean [subtree_arrival $below $wanted]
                if {$mean ne ""} {
                    lappend branches [list $below [lindex $mean 0]]
                }
            }
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $sinks] {
        lappend order [lindex $entry 0]
    }
    foreach entry [lsort -real -decreasing -index 1 $branches] {
        walk_clock_tree [lindex $entry 0] $wanted order
    }
}

# Buffers, inverters and clock gates carry the tree down to the flops.
proc is_clock_cell {inst} {
    matches_any [[$inst getMaster] getName] {BUF* INV* ICG*}
}

# Mean clock arrival of the wanted flops below a clock net and their count, or nothing if none
# lies below it.
proc subtree_arrival {net wanted} {
    if {[dict exists $::scan_walk_arrival $net]} {
        return [dict get $::scan_walk_arrival $net]
    }
    set total 0.0
    set weight 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $wanted $inst]} {
            set total [expr {$total + [dict get $wanted $inst]}]
            incr weight
            continue
        }
        if {![is_clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set below [subtree_arrival [$output getNet] $wanted]
                if {$below ne ""} {
                    lassign $below mean count
                    set total [expr {$total + $mean * $count}]
                    incr weight $count
                }
            }
        }
    }
    set result {}
    if {$weight > 0} {
        set result [list [expr {$total / $weight}] $weight]
    }
    dict set ::scan_walk_arrival $net $result
    return $result
}

# Earliest arrival of a clock pin at the fast corner, in ps.
proc early_arrival {inst pin} {
    get_property [[sta::find_instance [$inst getName]] find_pin $pin] arrival_min_rise
}

# CLOCK SCHEDULE
# Clock pins are moved ahead of the registers' mean at FF by a planned offset (Froghopper-TSR
# plan, Clock schedule). The tree is built with them on it. The pins of each leaf then get a
# copy of the leaf's driver beside it, fed from the leaf's ancestor that is enough levels up
# for their mean to arrive no later than the target. Pins behind a clock gate stay where they
# are. Needs the clocks propagated.
proc advance_clock_pins {insts pin clock offset name} {
    set target [expr {[mean_clock_arrival $clock fast] - $offset}]
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm $pin] getNet] $inst
    }
    set index 0
    set kept 0
    set moved [dict create]
    dict for {leaf group} $leaves {
        set leaf_driver [[net_driver $leaf] getInst]
        if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
            incr kept [llength $group]
            continue
        }
        set through 0.0
        foreach inst $group {
            set through [expr {$through + [early_arrival $inst $pin] - [early_arrival $leaf_driver A]}]
        }
        set through [expr {$through / [llength $group]}]
        set above [[$leaf_driver findITerm A] getNet]
        set climbed [list $above]
        set levels 1
        while {1} {
            set driver [net_driver $above]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            if {[early_arrival [$driver getInst] Y] + $through <= $target} break
            set above [[[$driver getInst] findITerm A] getNet]
            lappend climbed $above
            incr levels
        }
        dict set ::clock_climbed ${name}_$index $climbed
        set buffer [odb::dbInst_create [block] [$leaf_driver getMaster] ${name}_$index]
        set fed [odb::dbNet_create [block] ${name}_net_$index]
        [$buffer findITerm A] connect $above
        [$buffer findITerm Y] connect $fed
        foreach inst $group {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $fed
        }
        $buffer setLocation {*}[$leaf_driver getLocation]
        $buffer setPlacementStatus PLACED
        remove_idle_buffer $leaf
        incr index
        dict incr moved $levels
    }
    puts "clock: $name, [llength $insts] pins on $index new leaves ([join [lmap {levels count} $moved {
        string cat "$count $levels levels up"
    }] {, }]), $kept behind clock gates kept"
}

# A stage of the tree is slower at SS than at FF, so a pin moved ahead at FF can lead the mean
# at SS by more than the clock tree check allows. Each such pin's new leaf is fed one level
# lower, again until every pin is within the most or back at its first level.
proc limit_clock_lead {insts pin clock name most} {
    set lowered 0
    while {1} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival $clock slow]
        set stepped 0
        foreach inst $insts {
            set arrival [get_property [[sta::find_instance [$inst getName]] find_pin $pin] arrival_max_rise]
            if {$mean - $arrival <= $most} continue
            set buffer [[net_driver [[$inst findITerm $pin] getNet]] getInst]
            if {![dict exists $::clock_climbed [$buffer getName]]} continue
            set climbed [dict get $::clock_climbed [$buffer getName]]
            if {[llength $climbed] < 2} continue
            set climbed [lrange $climbed 0 end-1]
            dict set ::clock_climbed [$buffer getName] $climbed
            set iterm [$buffer findITerm A]
            $iterm disconnect
            $iterm connect [lindex $climbed end]
            incr stepped
        }
        if {$stepped == 0} break
        incr lowered $stepped
    }
    puts "clock: $name, $lowered levels taken back for a lead of over $most ps at SS"
    foreach inst $insts {
        set arrival [get_property [[sta::find_instance [$inst getName]] find_pin $pin] arrival_max_rise]
        puts [format "clock: %s %.1f ps ahead of the mean %.1f at SS" [$inst getName] [expr {$mean - $arrival}] $mean]
    }
}

# The pins' earliest arrival at FF against the registers' mean, in ps, each alone or as a
# group's mean.
proc report_clock_offsets {insts pin clock name {each 1}} {
    set mean [mean_clock_arrival $clock fast]
    set total 0.0
    foreach inst $insts {
        set arrival [early_arrival $inst $pin]
        set total [expr {$total + $arrival}]
        if {$each} {
            puts [format "clock: %s at %.1f ps, %.1f ps ahead of the mean %.1f" [$inst getName] $arrival \
                [expr {$mean - $arrival}] $mean]
        }
    }
    set group [expr {$total / [llength $insts]}]
    puts [format "clock: %s, %d pins at %.1f ps on average, %.1f ps ahead of the mean %.1f" $name \
        [llength $insts] $group [expr {$mean - $group}] $mean]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Registers that the given ports reach through combinational cells.
proc port_capture_registers {patterns} {
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach port [[block] getBTerms] {
        if {[$port getIoType] eq "INPUT" && [matches_any [$port getName] $patterns] && [$port getNet] ne "NULL"} {
            lappend nets [$port getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found $inst 1
                continue
            }
            if {[[$inst getMaster] getType] ne "CORE"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# HOLD ON THE EXTRACTION
# Endpoints under the margin at FF on the routed extraction get one hold buffer at a time in
# front of their pin, the worst first, so that only those nets change and are routed again. A
# port takes its buffer in front of its port buffer. The stage is saved and extracted again
# when anything changed. Extra endpoints may be given a margin of their own, as a list of
# endpoint lists and margins.
proc hold_load_pin {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    return $pin
}

proc worst_hold_under {margin {endpoints {}}} {
    set options [list -path_delay min -scenes fast -sort_by_slack -group_path_count 1]
    if {[llength $endpoints]} {
        lappend options -to $endpoints
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq "" || [$path slack] * 1e12 >= $margin} {
        return ""
    }
    return $path
}

proc repair_hold_on_extraction {stage margin reports {max_holds 200} {extra {}}} {
    set cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
    set holds {}
    set nets {}
    global_route -start_incremental
    while {1} {
        set path [worst_hold_under $margin]
        foreach {endpoints extra_margin} $extra {
            if {$path ne ""} break
            set path [worst_hold_under $extra_margin $endpoints]
        }
        if {$path eq ""} break
        if {[llength $holds] >= $max_holds} {
            error "hold: [get_full_name [$path pin]] still [format %.1f [expr {[$path slack] * 1e12}]] ps\
                after $max_holds buffers"
        }
        set pin [hold_load_pin [$path pin]]
        set iterm [sta::sta_to_db_pin $pin]
        lappend nets [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend holds [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco \
            -net_name hold_eco -location [list [um $x] [um $y]]]
    }
    if {![llength $holds]} {
        global_route -end_incremental
        puts "hold: no endpoint under $margin ps at FF"
        return
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold: [llength $holds] hold buffers added on the extraction, [llength $nets] routed nets to route again"
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_hold.rpt
    detailed_route -output_drc $reports/${stage}_hold_drc.rpt -droute_end_iter 64 -verbose 1
    save_stage $stage
    time_extracted $stage
    read_clocked_constraints
}

# SPARE FLOPS
# The tree builder answers to every register in the layout, clocked or not. With the spare
# flops merely unhooked from clk, the partition's tree came out with fewer buffers and less
# latency than without spares, and hold repair took far more buffers. So the spare flops are
# taken out while the tree is built, with their spot, fence and tie nets noted, and put back as
# they were once it stands. Each then hangs on the nearest leaf of its clock, at most two to a leaf,
# before the clock schedule moves any pin. A leaf is a net driven by a tree buffer whose loads
# are all register clock pins, which leaves out the nets behind clock gates. The router refuses
# to edit dont_touch objects, so the marks are lifted around each change.
proc lift_spare_flops {} {
    set ::spare_flops_lifted {}
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set port [clock_port $inst]
        if {$port eq ""} {
            error "clock: [$inst getName] reaches no clock port"
        }
        set pins {}
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
            lappend nets $net
        }
        lappend ::spare_flops_lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getGroup] $port $pins]
        foreach net $nets {
            $net setDoNotTouch 0
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
    puts "clock: [llength $::spare_flops_lifted] spare flops out while the trees are built"
}

proc clock_leaves {port} {
    set leaves {}
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[matches_any [$master getName] {BUF* INV*}]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
                incr others
            } elseif {[$master isBlock] || [string match ICG* [$master getName]]
                      || [[$iterm getMTerm] getName] ne "CLK"} {
                incr others
            } else {
                incr registers
            }
        }
        set driver [net_driver $net]
        if {$registers && !$others && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc hang_spare_flops {{most 2}} {
    set db [ord::get_db]
    set hung [dict create]
    set farthest 0
    set leaves [dict create]
    set flops {}
    foreach entry $::spare_flops_lifted {
        lassign $entry name master location orient fence port pins
        set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        foreach {pin net_name} $pins {
            set net [[block] findNet $net_name]
            set locked [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$inst findITerm $pin] connect $net
            $net setDoNotTouch $locked
        }

        if {![dict exists $leaves $port]} {
            dict set leaves $port [lmap leaf [clock_leaves $port] {
                set box [[[net_driver $leaf] getInst] getBBox]
                list $leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach candidate [dict get $leaves $port] {
            lassign $candidate leaf leaf_x leaf_y
            if {[dict exists $hung $leaf] && [dict get $hung $leaf] >= $most} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        if {$best eq ""} {
            error "clock: no leaf of $port has room for $name"
        }
        lassign $best leaf distance
        set locked [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        [$inst findITerm CLK] connect $leaf
        $leaf setDoNotTouch $locked
        dict incr hung $leaf
        set farthest [expr {max($farthest, $distance)}]
        lappend flops $inst
    }

    # The supply pins are joined before the mark, which would refuse them.
    global_connect
    foreach inst $flops {
        $inst setDoNotTouch 1
    }
    puts [format "clock: %d spare flops back and hung on %d leaves, the farthest %.1f um from its leaf's buffer" \
        [llength $flops] [dict size $hung] [um $farthest]]
}
