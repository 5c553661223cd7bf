foreach name {READ_CHECK READ_LEVEL READ_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL set $name"
        exit 2
    }
}
set check $::env(READ_CHECK)
set level $::env(READ_LEVEL)
set file $::env(READ_FILE)
if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}
source [file dirname [file normalize [info script]]]/handoff_timing.tcl

proc fail {message} {
    puts "FAIL read-back $::check [file tail $::file]: $message"
    exit 1
}

proc pass {message} {
    puts "PASS read-back $::check [file tail $::file]: $message"
}

proc setting {name} {
    if {[catch {handoff_setting $name} value]} { fail $value }
    return $value
}

# Runs a read command, and fails the check with its message.
proc read_or_fail {args} {
    if {[catch {uplevel #0 $args} message]} {
        fail "[lindex $args 0]: $message"
    }
}

# First names of a list, for a message.
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
    join $shown ", "
}

if {![file readable $file]} {
    fail "cannot read $file"
}

# PORTS
# The ports of the level's module in a netlist, by name and bit, with their direction.
proc netlist_ports {netlist} {
    if {![file readable $netlist]} { fail "cannot read $netlist" }
    set ports {}
    set inside 0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module $::level\\M" $line]
            continue
        }
        if {[string match endmodule* [string trim $line]]} break
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    close $channel
    if {![dict size $ports]} { fail "no ports of module $::level in $netlist" }
    return $ports
}

proc compare_ports {found} {
    set expected [netlist_ports [setting READ_PORTS]]
    set missing [lsort -dictionary [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]]
    set extra [lsort -dictionary [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]]
    set turned {}
    dict for {name direction} $found {
        if {[dict exists $expected $name] && [dict get $expected $name] ne $direction} { lappend turned $name }
    }
    if {[llength $missing]} { fail "[llength $missing] ports of the netlist are missing: [some $missing]" }
    if {[llength $extra]} { fail "[llength $extra] pins are no ports of the netlist: [some $extra]" }
    if {[llength $turned]} { fail "[llength $turned] pins have another direction than in the netlist: [some $turned]" }
}

# ABSTRACT
# Every signal pin lies on the outline on a routing layer up to the level's top routing layer,
# supply pins of both kinds have shapes, and obstructions close every routing layer up to the
# top one.
proc read_abstract {} {
    uplevel #0 [list source flow/$::level/config.tcl]
    read_or_fail read_lef $::env(TECH_LEF)
    read_or_fail read_lef $::file
    set master [[ord::get_db] findMaster $::level]
    if {$master eq "NULL"} { fail "no macro $::level" }
    set tech [[ord::get_db] getTech]
    set scale [$tech getDbUnitsPerMicron]
    set top_level [[$tech findLayer $::max_routing_layer] getRoutingLevel]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width <= 0 || $height <= 0} { fail "macro $::level has no size" }

    set found {}
    set sides {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
        if {![llength $boxes]} { fail "pin $name has no shape" }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[$box getTechLayer] ne "NULL"} { dict set supplies "$name [$mterm getSigType]" [[$box getTechLayer] getName] 1 }
            }
            continue
        }
        dict set found $name [string tolower [$mterm getIoType]]
        set edge {}
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
                fail "pin $name lies outside M1 to $::max_routing_layer"
            }
            foreach {side touches} [list left [expr {[$box xMin] <= 0}] right [expr {[$box xMax] >= $width}] \
                                         bottom [expr {[$box yMin] <= 0}] top [expr {[$box yMax] >= $height}]] {
                if {$touches} { set edge "$side [$layer getName]" }
            }
        }
        if {$edge eq ""} { fail "pin $name does not reach the outline" }
        dict incr sides $edge
    }
    compare_ports $found

    set kinds [lsort -unique [lmap key [dict keys $supplies] { lindex $key 1 }]]
    if {$kinds ne {GROUND POWER}} { fail "supply pins of kind GROUND and POWER expected, found: $kinds" }

    set closed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { dict set closed [$layer getRoutingLevel] [$layer getName] }
    }
    set open {}
    foreach layer [$tech getLayers] {
        set routing [$layer getRoutingLevel]
        if {$routing >= 1 && $routing <= $top_level && ![dict exists $closed $routing]} { lappend open [$layer getName] }
    }
    if {[llength $open]} { fail "no obstruction on [join $open {, }]" }

    set placed [lmap {edge count} [lsort -stride 2 -index 0 $sides] { string cat "$edge $count" }]
    set power [lmap {key layers} $supplies { string cat "[lindex $key 0] on [join [dict keys $layers] /]" }]
    set layers [lmap routing [lsort -integer [dict keys $closed]] { dict get $closed $routing }]
    pass [format "%s %.3f x %.3f um, %d signal pins as in the netlist (%s), supplies %s, obstructions on %s" \
        $::level [expr {double($width) / $scale}] [expr {double($height) / $scale}] [dict size $found] \
        [join $placed {, }] [join $power {, }] [join $layers {, }]]
}

# TIMING VIEW
# The cell has every port of the netlist, setup, hold and clock-to-output arcs, and the
# nominal voltage of the corner's cell libraries. Ports without any arc must be named in
# READ_UNTIMED.
proc nominal_voltage {lib} {
    if {[string match *.gz $lib]} {
        set channel [open "|gzip -dc [list $lib]"]
    } else {
        set channel [open $lib]
    }
    set voltage ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} break
    }
    catch {close $channel}
    if {$voltage eq ""} { fail "no nom_voltage in $lib" }
    return $voltage
}

proc read_timing_view {} {
    read_or_fail read_liberty $::file
    set cells [get_lib_cells -quiet */$::level]
    if {[llength $cells] != 1} { fail "[llength $cells] cells named $::level, expected one" }
    set cell [lindex $cells 0]

    set found {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
        dict set found [get_name $pin] [get_property $pin direction]
    }
    compare_ports $found

    set roles {}
    set timed {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
        dict set timed [[$arcs from] name] 1
        dict set timed [[$arcs to] name] 1
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} { fail "no $role arcs" }
    }
    set allowed [expr {[info exists ::env(READ_UNTIMED)] ? $::env(READ_UNTIMED) : {}}]
    set untimed [lsort -dictionary [lmap name [dict keys $found] { expr {[dict exists $timed $name] ? [continue] : $name} }]]
    set unexpected [lmap name $untimed { expr {$name in $allowed ? [continue] : $name} }]
    if {[llength $unexpected]} { fail "[llength $unexpected] ports without any arc: [some $unexpected]" }

    set corner_lib [lindex [setting READ_LIB_FILES] 0]
    set voltage [nominal_voltage $::file]
    if {abs($voltage - [nominal_voltage $corner_lib]) > 1e-6} {
        fail "nominal voltage $voltage V, the corner's cells [nominal_voltage $corner_lib] V"
    }
    pass [format "cell %s, %d pins as in the netlist, %d setup, %d hold and %d clock-to-output arcs, %s V as %s, %d ports without arcs as listed" \
        [get_full_name $cell] [dict size $found] [dict get $roles setup] [dict get $roles hold] \
        [dict get $roles {Reg Clk to Q}] $voltage [file tail $corner_lib] [llength $untimed]]
}

# NETLIST AND PARASITICS
# The netlist links from Liberty alone, so a cell without logic would stop it. A driver without
# parasitics passes only where nothing loads its net.
proc link_netlist {netlist} {
    foreach lib [setting READ_LIB_FILES] {
        read_or_fail read_liberty $lib
    }
    read_or_fail read_verilog $netlist
    if {[catch {link_design -no_black_boxes $::level} linked] || !$linked} {
        fail "$::level does not link: a cell is in no Liberty file"
    }
    set physical [lmap cell [get_cells *] { expr {[is_physical [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]} }]
    if {[llength $physical]} { fail "[llength $physical] cells without logic: [some $physical]" }
}

proc read_netlist {} {
    link_netlist $::file
    pass "$::level links from Liberty with [llength [get_cells *]] cells and [llength [get_nets *]] nets, none without logic"
}

proc read_parasitics {} {
    set netlist [setting READ_NETLIST]
    link_netlist $netlist
    read_or_fail read_spef $::file
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "cannot parse the annotation report"
    }
    set listed 0
    set loaded {}
    set section none
    foreach line [split $report \n] {
        set name [string trim $line]
        if {[string match "Found * partially unannotated drivers." $name]} {
            set section partial
            continue
        }
        if {[string match "Found * unannotated drivers." $name]} {
            set section whole
            continue
        }
        if {$name eq "" || $section ne "whole"} continue
        incr listed
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports -quiet $name] }
        if {![llength $object]} {
            lappend loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {$listed != $unannotated} { fail "the annotation report lists $listed drivers and counts $unannotated" }
    if {[llength $loaded]} { fail "[llength $loaded] loaded drivers without parasitics: [some $loaded]" }
    if {$partial} { fail "$partial drivers with part of their parasitics" }
    pass "every loaded net of [file tail $netlist] annotated, [llength [get_nets *]] nets, $unannotated drivers without parasitics and without loads"
}

# PHYSICAL NETLIST
# The router links it on the cells' LEF. Fill and taps must be in it, and every supply pin
# connected.
proc read_physical {} {
    read_or_fail read_lef $::env(TECH_LEF)
    foreach lef [setting READ_LEF_FILES] {
        read_or_fail read_lef $lef
    }
    read_or_fail read_verilog $::file
    read_or_fail link_design $::level
    set kinds {FILLER* fill TAPCELL* tap DECAP* decap}
    set counts {fill 0 tap 0 decap 0}
    set cells 0
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        incr cells
        set master [[$inst getMaster] getName]
        foreach {pattern kind} $kinds {
            if {[string match $pattern $master]} { dict incr counts $kind }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach kind {fill tap} {
        if {![dict get $counts $kind]} { fail "no $kind cells" }
    }
    if {[llength $open]} { fail "[llength $open] supply pins unconnected: [some $open]" }
    pass [format "%s links on LEF with %d cells, %d fill, %d tap and %d decap, every supply pin connected" \
        $::level $cells [dict get $counts fill] [dict get $counts tap] [dict get $counts decap]]
}

# CONSTRAINTS
# The file holds SDC commands alone, reads on the netlist with every query matched, and gives
# the slack of the session that wrote it, at every corner and through every port.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
    get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

proc sdc_lines {} {
    set channel [open $::file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![info complete $line]} { fail "line $number is not a whole command" }
        regexp {^(\S+)\s*(\S*)} $line -> command argument
        if {$command eq "set" && $argument eq "sdc_version"} continue
        if {$command ni $::sdc_commands} { fail "line $number: $command is no SDC command" }
        dict incr commands $command
    }
    if {![dict exists $commands create_clock]} { fail "no clock is created" }
    return $commands
}

proc read_table {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            corner { dict set rows [lrange $fields 0 2] [lrange $fields 3 4] }
            port { dict set rows [lrange $fields 0 1] [lrange $fields 2 3] }
            default { fail "unparsed line in $path: $line" }
        }
    }
    close $channel
    return $rows
}

proc same_slack {a b} {
    if {$a eq "none" || $b eq "none"} { return [expr {$a eq $b}] }
    expr {abs($a - $b) <= 0.01}
}

proc read_constraints_back {} {
    set commands [sdc_lines]
    set written [read_table [setting READ_SLACK]]

    read_corner_libraries
    read_or_fail read_verilog [setting READ_NETLIST]
    if {[catch {link_design -no_black_boxes $::level} linked] || !$linked} {
        fail "$::level does not link: a cell is in no Liberty file"
    }
    read_corner_parasitics

    # The flow's reader stops on a query that matches nothing.
    set ::env(DESIGN_NAME) $::level
    set ::env(LEVEL_DIR) .
    source flow/lib/common.tcl
    if {[catch {read_constraints $::file} message]} { fail $message }

    set differ {}
    set read {}
    foreach row [slack_table] {
        set key [lrange $row 0 [expr {[lindex $row 0] eq "corner" ? 2 : 1}]]
        set values [lrange $row [llength $key] end]
        dict set read $key $values
        if {![dict exists $written $key]} {
            lappend differ "$key not in the writer's table"
            continue
        }
        foreach a $values b [dict get $written $key] {
            if {![same_slack $a $b]} {
                lappend differ "$key: $values against [dict get $written $key]"
                break
            }
        }
    }
    foreach key [dict keys $written] {
        if {![dict exists $read $key]} { lappend differ "$key not timed" }
    }
    if {[llength $differ]} { fail "[llength $differ] slacks differ from the writer's: [some $differ]" }

    set ports [llength [lmap key [dict keys $written] { expr {[lindex $key 0] eq "port" ? 1 : [continue]} }]]
    set worst [lmap {key values} $written { expr {[lindex $key 0] eq "corner" ? "[lrange $key 1 2] [lindex $values 0]" : [continue]} }]
    pass [format "%d SDC commands, read on the netlist with every query matched, slack as written through %d ports and worst %s" \
        [tcl::mathop::+ {*}[dict values $commands]] $ports [join $worst {, }]]
}

switch $check {
    lef { read_abstract }
    liberty { read_timing_view }
    netlist { read_netlist }
    spef { read_parasitics }
    physical { read_physical }
    sdc { read_constraints_back }
    default {
        puts "FAIL unknown check $check"
        exit 2
    }
}
