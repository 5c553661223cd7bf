source flow/lib/common.tcl
source flow/service_group/config.tcl

switch $::env(STAGE_FAULT) {
    unmatched {
        set ::env(SDC_FILE) tests/cases/unmatched.sdc
        load_stage 3_place
    }
    unconstrained {
        set ::env(SDC_FILE) tests/cases/unconstrained.sdc
        load_stage 3_place
        check_stage 1
    }
    macro {
        load_stage 3_place
        set macros [macros]
        set moved [lindex $macros 1]
        set box [[lindex $macros 0] getBBox]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {[$box xMin] + 540}] [$box yMin]
        $moved setPlacementStatus FIRM
        check_stage 1
    }
    supply {
        load_stage 3_place
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        check_stage 1
    }
}
puts "STAGE FAULT NOT FOUND: $::env(STAGE_FAULT)"
