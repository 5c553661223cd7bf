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

# GROUP HOLD GUARD
# At FF the groups' clock pins came out up to 33 ps later in the sign-off's extraction than in
# this flow's, and scan inputs into the groups missed hold there by 11 ps. Hold at the groups'
# clock pins is therefore repaired against a larger uncertainty than the constraints' 8 ps.
proc guard_group_hold {} {
    set_clock_uncertainty -hold $::group_hold_uncertainty [get_pins u_group_*/clk]
}
