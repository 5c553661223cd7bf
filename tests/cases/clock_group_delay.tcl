# Ten times the delay of the clock buffer that drives u_group_3/clk
set pin [get_pins u_group_3/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $driver] != 1} { error "u_group_3/clk has no single driver" }
set buffer [get_cells -of_objects $driver]
puts "derated [get_full_name $buffer] ([get_property $buffer ref_name])"
set_timing_derate -early 10 -clock -cell_delay $buffer
set_timing_derate -late 10 -clock -cell_delay $buffer
