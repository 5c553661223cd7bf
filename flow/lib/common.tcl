set ::level $::env(DESIGN_NAME)
set ::level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_CORES)

# HOOKS
# Tool-specific settings and reports live outside flow/ and are sourced by name if present.
proc flow_hook {name} {
    if {![info exists ::env(HOOK_DIR)]} return
    set file $::env(HOOK_DIR)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# KIT
# Hardened blocks come after the kit, as their views name its layers and units.
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) [block_views BLOCK_LEF_FILES]] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) [block_views BLOCK_LIB_FILES]] {
        read_liberty $lib
    }
}

proc block_views {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

proc set_wires_and_cells {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::upper_layer_rc]} {
        foreach {layer resistance} $::upper_layer_rc {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    set_dont_use $::env(PNR_DONT_USE)
}

# Needs the routing tracks.
proc set_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

# CONSTRAINTS
# Queries in the constraints must find something: an empty result stops the step, so a
# constraint that names nothing never passes silently. Queries by -of_objects may be empty.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "reading $file: $message"
    }
}

# STAGES
proc load_netlist {netlist} {
    read_kit
    read_verilog $netlist
    link_design $::level
    read_constraints $::env(SDC_FILE)
    set_wires_and_cells
}

proc load_stage {name} {
    read_kit
    read_db $::level_dir/$name.odb
    read_constraints $::env(SDC_FILE)
    set_wires_and_cells
    set_layers
}

proc save_stage {name} {
    write_db $::level_dir/$name.odb
    write_def $::level_dir/$name.def
}

proc save_netlist {name} {
    write_verilog -remove_cells [list $::env(TAP_CELL)] $::level_dir/$name.v
}

# QUERIES
proc block {} {
    ord::get_db_block
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc um {dbu} {
    expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {um} {
    expr {round($um * [[block] getDbUnitsPerMicron])}
}

# Rounds a length in microns down to a whole number of steps.
proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# CHECKS
# Each returns the number of faults it printed.
proc check_constrained {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -verbose }
    set text [string trim $text]
    if {$text ne ""} {
        puts "FAIL timing: $text"
        return 1
    }
    return 0
}

proc check_macros {} {
    set faults 0
    set core [[block] getCoreArea]
    set macros [macros]
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "FAIL macro $name is not fixed ([$macro getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "FAIL macro $name lies outside the core"
            incr faults
        }
        lassign [$macro getLocation] x y
        set site [[lindex [[block] getRows] 0] getSite]
        if {$x % [$site getWidth] != 0} {
            puts "FAIL macro $name is off the site grid"
            incr faults
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "FAIL macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    return $faults
}

# Before legalization cells sit off the rails, so only the grid itself is checked then.
proc check_supplies {legal} {
    set faults 0
    set options [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts "FAIL supply $net: $message"
            incr faults
        }
    }
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {$open < 10} {
                    puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
                }
                incr open
            }
        }
    }
    return [expr {$faults + $open}]
}

proc check_stage {legal} {
    set faults [expr {[check_constrained] + [check_macros] + [check_supplies $legal]}]
    if {$faults} {
        error "$faults faults in the stage checks"
    }
    puts "stage checks: constrained endpoints, macros and supplies pass"
}
