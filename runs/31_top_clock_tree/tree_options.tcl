# PROBE SETTINGS
# PROBE_OPTIONS is added to the tree builder's options. PROBE_NO_HANG leaves the spare flops
# off the tree after it is built.
if {[info exists ::env(PROBE_OPTIONS)] && $::env(PROBE_OPTIONS) ne ""} {
    lappend ::tree_options {*}$::env(PROBE_OPTIONS)
}
puts "probe: tree options $::tree_options"
if {[info exists ::env(PROBE_NO_HANG)] && $::env(PROBE_NO_HANG)} {
    proc ::hang_spare_flops {args} {
        puts "probe: spare flops left off the tree"
    }
}

# PROBE_DROP_SPARES takes every spare cell out of the layout before the tree, to see the tree
# on the placement without them.
if {[info exists ::env(PROBE_DROP_SPARES)] && $::env(PROBE_DROP_SPARES)} {
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
    puts "probe: $dropped spare cells out of the layout"
}
