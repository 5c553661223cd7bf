source [file dirname [info script]]/setup.tcl

# The views come from the routed partition, timed on its extracted wires and its own tree.
read_kit
read_db $::level_dir/6_final.odb
set_wires_and_cells
set_layers
set views $::level_dir/views
file mkdir $views

# ABSTRACT
# The partition routes M1 to M6, so every layer that it uses is closed over the whole outline.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::level.lef
    exit
}

# TIMING VIEW
read_spef $::level_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_timing_model -library_name $::level\_$::env(VIEW) -cell_name $::level $views/$::level\_$::env(VIEW).lib

# MEAN INSERTION
# The top balances each group's clock pin against the mean insertion of clk at the registers.
# It is measured behind a BUFx2, the cell that most often drives a group's clock pin at the top,
# since the views' own sessions drive the port ideally: 21 ps less at SS and 9 at FF, which left
# the groups that late in flat timing (run 19).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
with_output_to_variable text { report_arrival [get_ports clk] }
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clk arrival at the clk port"
}
set file [open $views/$::level\_$::env(VIEW).insertion w]
puts $file [format %.2f [expr {[mean_clock_arrival clk] - ($early + $late) / 2}]]
close $file
