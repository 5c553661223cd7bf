source [file join [file dirname [file normalize [info script]]] .. flow service_group setup.tcl]

set reports $::level_dir/reports

# FILLED DATABASE
# Release 2.0's layout with the ECO's connections and the changed nets' new wiring.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::level_dir/6_eco_spliced.def

# The layout carries no dont_touch, so the untaken spares and their tie nets get it back.
set taken {}
set file [open $reports/eco_spares.tsv]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match name\t* $line]} continue
    lappend taken [lindex [split $line \t] 0]
}
close $file
set held 0
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $taken [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [[block] getNets] {
    if {[string match spare_g*_low_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $taken] spares taken, $held kept as spares"

save_stage 6_1_fill
