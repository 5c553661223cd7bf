source [file dirname [info script]]/setup.tcl

# The views come from the routed top, timed on its extracted wires and its own tree. The groups
# are timed with their view of the session's corner.
read_kit
read_db $::level_dir/6_final.odb
set_wires_and_cells
set_layers
set views $::level_dir/views
file mkdir $views

# ABSTRACT
# The top routes M1 to M7 and carries its grid on M8 and M9, so every layer that it uses is
# closed over the whole outline. The supply pins are the M9 straps.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::level.lef
    exit
}

# TIMING VIEW
read_spef $::level_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_timing_model -library_name $::level\_$::env(VIEW) -cell_name $::level $views/$::level\_$::env(VIEW).lib
