source [file dirname [info script]]/setup.tcl

load_stage 3_place
set views $::level_dir/views
file mkdir $views

# ABSTRACT
# The partition routes M1 to M6, so every layer that it uses is closed over the whole outline.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::level.lef
    exit
}

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name $::level\_$::env(VIEW) -cell_name $::level $views/$::level\_$::env(VIEW).lib
