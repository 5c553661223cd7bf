# Ten times the delay of the cells that take aclk from its port
set loads [get_pins -of_objects [get_nets aclk] -filter "direction == input"]
if {![llength $loads]} { error "the aclk port drives nothing" }
set cells [get_cells -of_objects $loads]
puts "derated [lmap cell $cells { get_full_name $cell }]"
set_timing_derate -early 10 -clock -cell_delay $cells
set_timing_derate -late 10 -clock -cell_delay $cells
