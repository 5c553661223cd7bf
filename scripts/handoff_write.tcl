set scripts [file dirname [file normalize [info script]]]
source $scripts/../flow/$::env(DESIGN_NAME)/setup.tcl
source $scripts/handoff_timing.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) [block_views BLOCK_LEF_FILES]] {
    read_lef $lef
}
if {$view ne "netlist" && $view ne "physical"} {
    read_corner_libraries
}
read_db $::level_dir/6_final.odb

# NETLISTS
# write_verilog keeps every instance, fill and taps included, and leaves the supplies out. The
# netlist for timing drops the cells without logic, and the physical one adds the supplies.
if {$view eq "netlist"} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[is_physical [$master getName]]} { lappend masters [$master getName] }
        }
    }
    write_verilog -remove_cells $masters $out
    exit
}
if {$view eq "physical"} {
    write_verilog -include_pwr_gnd $out
    exit
}

# CONSTRAINTS
# The port budgets count from the register nearest the tree's mean arrival at every corner, so
# all three corners are loaded. write_sdc names that register's clock pin as -reference_pin,
# and the file needs no procedure of its own.
read_corner_parasitics
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
write_sdc $out

set table [open $::env(HANDOFF_SLACK) w]
foreach row [slack_table] {
    puts $table [join $row \t]
}
close $table
puts "$view: wrote $out and the slack it gives at [llength [handoff_setting HANDOFF_CORNERS]] corners"
