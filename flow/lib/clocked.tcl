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
