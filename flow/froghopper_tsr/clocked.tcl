source $here/../lib/clocked.tcl

# CORNERS
# The groups have a timing view of each corner, so each corner reads its own in place of the
# one view that placement timed with.
proc read_corners {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) [block_views BLOCK_LEF_FILES]] {
        read_lef $lef
    }
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set views BLOCK_[string toupper $corner]_LIB_FILES
        if {![info exists ::env($views)]} {
            error "corners: no block views of the $corner corner are named ($views)"
        }
        set libs $::env([string toupper $corner]_LIB_FILES)
        foreach lib [concat $libs $::env(MACRO_LIB_FILES) $::env($views)] {
            read_liberty -corner $corner $lib
        }
    }
}

# CLOCK TRUNKS
# The trunks run north and south through the west strip beside the spine's 172 wires. At
# default width and spacing, the routed trunks to the end groups came out 40 ps slower at FF
# than the tree builder's estimate, against 24 ps for the leaves of the top's registers, so
# the end groups sat up to 40 ps late (run 19). Trunks, the nets that feed only clock buffers
# and groups, are routed at twice the width and spacing.
proc route_trunks_wide {clock_port} {
    create_ndr -name clock_trunk -width *2 -spacing *2
    set trunks 0
    set nets [list [[[block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set trunk 1
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend below [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                set trunk 0
            }
        }
        if {$trunk} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
        lappend nets {*}$below
    }
    puts "clock: $trunks trunk nets of $clock_port at twice the width and spacing"
}

# GROUP CLOCK BALANCE
# A group's registers see clk at its pin plus the partition's mean insertion of that corner,
# which the session that wrote the view measured. The views' clock tree paths give the
# earliest and the latest register, and the macros and capture registers run ahead by plan, so
# those figures are not the mean.
proc group_insertion {corner} {
    set path [file rootname $::env(BLOCK_[string toupper $corner]_LIB_FILES)].insertion
    set file [open $path]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
        error "clock: cannot read the mean insertion in $path"
    }
    return $value
}

# The rising arrival of a clock at a pin, midway between early and late.
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock: no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# The top's clk registers, less the ingress registers, which run ahead by plan.
proc top_register_pins {ingress_ports} {
    set inputs [get_ports $ingress_ports -filter "direction == input"]
    set ingress [lmap cell [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]] {
        string cat [get_full_name $cell] /CLK
    }]
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_full_name $pin] ni $ingress && ![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc measure_top_mean {ingress_ports} {
    set pins [top_register_pins $ingress_ports]
    foreach corner {slow fast} {
        set ::insertion($corner) [group_insertion $corner]
        set ::top_mean($corner) [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] \
            / [llength $pins]}]
    }
    puts [format "clock: %d top clk registers besides the ingress ones, mean %.1f ps at SS and %.1f ps at FF;\
        partition insertion %.1f and %.1f ps" [llength $pins] $::top_mean(slow) $::top_mean(fast) \
        $::insertion(slow) $::insertion(fast)]
}

# A group's offset at each corner: its clock pin plus the partition's insertion, less the top's mean.
proc group_offsets {group} {
    set pin [get_pins $group/clk]
    lmap corner {slow fast} {
        expr {[clock_arrival $pin $corner] + $::insertion($corner) - $::top_mean($corner)}
    }
}

proc mean_offset {group} {
    expr {[tcl::mathop::+ {*}[group_offsets $group]] / 2}
}

# A group early of the target gets buffers chained after its leaf driver, each of the size that
# brings it nearest the target at both corners, until it lies within the step. Parasitics are
# estimated again from placement or global routing, or with an empty estimate not at all.
# Returns the new buffers.
proc delay_group {group target step max_chain cells estimate} {
    set added {}
    while {[mean_offset $group] < $target - $step} {
        if {[llength $added] >= $max_chain} {
            error "clock: $group stays early after [llength $added] buffers: [group_offsets $group] ps"
        }
        set pin [get_pins $group/clk]
        set net [[[block] findITerm $group/clk] getNet]
        lassign [[[net_driver $net] getInst] getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
            -buffer_name ${group}_clock_delay -net_name ${group}_clock_delay -location [list [um $x] [um $y]]]
        set best {}
        foreach cell $cells {
            replace_cell $buffer $cell
            if {$estimate ne ""} {
                estimate_parasitics -$estimate
            }
            lassign [group_offsets $group] slow fast
            set gap [expr {(abs($slow - $target) + abs($fast - $target)) / 2}]
            if {$best eq {} || $gap < [lindex $best 1]} {
                set best [list $cell $gap]
            }
        }
        replace_cell $buffer [lindex $best 0]
        if {$estimate ne ""} {
            estimate_parasitics -$estimate
        }
        lappend added $buffer
    }
    return $added
}
