# CELLS WITHOUT LOGIC
set physical_patterns {FILLER* TAPCELL* DECAP*}

proc is_physical {name} {
    foreach pattern $::physical_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# CORNERS
# Each corner of HANDOFF_CORNERS reads the Liberty files of HANDOFF_LIBS_CORNER and, once the
# design is linked, the SPEF of HANDOFF_SPEF_CORNER.
proc handoff_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc read_corner_libraries {} {
    define_corners {*}[handoff_setting HANDOFF_CORNERS]
    foreach corner [handoff_setting HANDOFF_CORNERS] {
        foreach lib [handoff_setting HANDOFF_LIBS_$corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_corner_parasitics {} {
    foreach corner [handoff_setting HANDOFF_CORNERS] {
        read_spef -corner $corner [handoff_setting HANDOFF_SPEF_$corner]
    }
}

# SLACK TABLE
# Worst and total slack of each corner and side, then the worst slack through each signal port
# over all corners, in ps. A port that no constrained path passes reads none.
proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    format %.3f $value
}

proc slack_table {} {
    set rows {}
    foreach corner [handoff_setting HANDOFF_CORNERS] {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend rows [list corner $corner $check [slack_value $worst] [slack_value $total]]
        }
    }
    set ports {}
    foreach port [get_ports *] {
        if {[get_property $port direction] in {power ground}} continue
        lappend ports [list [get_full_name $port] [slack_value [get_property $port slack_max]] \
            [slack_value [get_property $port slack_min]]]
    }
    foreach port [lsort -dictionary -index 0 $ports] {
        lappend rows [list port {*}$port]
    }
    return $rows
}
