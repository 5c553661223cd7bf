foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIAS
# The via resistances are read from the platform's settings for the estimates, which give
# them in kohm, and set on the cut layers in ohms, which the extractor reads. Wire layers take
# their values from the extraction rules, and the estimates' wire settings are skipped.
rename set_layer_rc {}
proc set_layer_rc {args} {
    set options [dict create {*}$args]
    if {[dict exists $options -via] && [dict exists $options -resistance]} {
        set layer [[ord::get_db_tech] findLayer [dict get $options -via]]
        $layer setResistance [expr {[dict get $options -resistance] * 1000}]
    }
}
rename set_wire_rc {}
proc set_wire_rc {args} {}
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
