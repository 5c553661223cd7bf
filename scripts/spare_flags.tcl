set source $::env(FLAGS_DB)
set out $::env(FLAGS_OUT)
if {![file readable $source]} {
    error "spare flags: cannot read $source"
}
read_db $source
set block [ord::get_db_block]

# SPARES AND TIE NETS
set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend lines [format "instance\t%s\t%d" $name [$inst isDoNotTouch]]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match spare_*_low_* $name]} {
        lappend lines [format "net\t%s\t%d" $name [$net isDoNotTouch]]
    }
}
if {![llength $lines]} {
    error "spare flags: no spare_* instance in $source"
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file "# dont_touch of the spare cells and their tie nets, written by scripts/spare_flags.tcl from $source"
puts $file "object\tname\tdont_touch"
puts $file [join [lsort $lines] \n]
close $file
puts "spare flags: [llength $lines] spares and tie nets of $source in $out"
