# Ten times the delay of the clock buffer that drives the first SRAM's clk pin by name
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_full_name $cell }]]
if {![llength $macros]} { error "no SRAM found" }
set pin [get_pins [lindex $macros 0]/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $driver] != 1} { error "[get_full_name $pin] has no single driver" }
set buffer [get_cells -of_objects $driver]
puts "derated [get_full_name $buffer] ([get_property $buffer ref_name]), which clocks [get_full_name $pin]"
set_timing_derate -early 10 -clock -cell_delay $buffer
set_timing_derate -late 10 -clock -cell_delay $buffer
