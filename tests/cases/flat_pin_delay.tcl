# Ten times the delay of the cells that take eg_ready inside u_group_4
set loads {}
foreach pin [get_pins -of_objects [get_nets u_group_4/eg_ready] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} { lappend loads $pin }
}
if {![llength $loads]} { error "no cell takes u_group_4/eg_ready" }
set_timing_derate -late 10 -cell_delay [get_cells -of_objects $loads]
