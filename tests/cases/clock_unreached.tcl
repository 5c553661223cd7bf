# The clock buffer that drives the first flop by name is disabled, so the flops on its net are
# not reached.
set pins [lsort [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { get_full_name $pin }]]
set pin [lsearch -inline -glob $pins */CLK]
if {$pin eq ""} { error "no flop takes clk" }
set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
if {[llength $driver] != 1} { error "$pin has no single driver" }
set buffer [get_cells -of_objects $driver]
puts "disabled [get_full_name $buffer] ([get_property $buffer ref_name]), which clocks $pin"
set_disable_timing $buffer
