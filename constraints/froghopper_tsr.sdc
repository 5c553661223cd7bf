# CLOCKS
create_clock -name clk -period 976.5625 [get_ports clk]
# aclk is clk divided by two outside the block, its rising edges on every other clk rising
# edge, so the crossings between the two are timed as synchronous paths.
create_clock -name aclk -period 1953.125 -waveform {0 976.5625} [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# ingress, adjacent front end
set ingress_in [get_ports {ing0_valid ing0_sop ing0_eop ing0_data[*] ing1_valid ing1_sop ing1_eop ing1_data[*]}]
set_input_delay {*}$at_clk -max 390 $ingress_in
set_input_delay {*}$at_clk -min 0 $ingress_in
set_output_delay {*}$at_clk -max 390 [get_ports {ing0_ready ing1_ready}]
set_output_delay {*}$at_clk -min 0 [get_ports {ing0_ready ing1_ready}]

# egress, modulator bank
set egress_out [get_ports {eg*_valid eg*_sop eg*_eop eg*_channel[*] eg*_data[*]}]
set_output_delay {*}$at_clk -max 440 $egress_out
set_output_delay {*}$at_clk -min 0 $egress_out
set_input_delay {*}$at_clk -max 440 [get_ports {eg*_ready}]
set_input_delay {*}$at_clk -min 0 [get_ports {eg*_ready}]

# register interface, distant fabric
set axi_in [get_ports {s_axi_*} -filter "direction == input"]
set axi_out [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$at_aclk -max 1070 $axi_in
set_input_delay {*}$at_aclk -min 0 $axi_in
set_output_delay {*}$at_aclk -max 1070 $axi_out
set_output_delay {*}$at_aclk -min 0 $axi_out

# master clock sync
set_input_delay {*}$at_clk -max 490 [get_ports mclk_sync]
set_input_delay {*}$at_clk -min 0 [get_ports mclk_sync]

# test, static in functional operation
# scan_en changes only between shift cycles of 10 ns, so the layout times it at the core clock
# only to give it a buffer tree: it takes no budget outside, and the groups take the rest.
set_input_delay {*}$at_clk -max 0 [get_ports scan_en]
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
set_input_delay {*}$at_clk -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and aresetn are asynchronous and, with test_mode low, reach only the first flop of
# their synchronizers, which samples both edges. Their arrival there is bounded to one core
# cycle, and hold is not checked because the synchronizer resolves any arrival.
# The zero input delays only give the bounds a start, without which the timer counts the first
# flops as unconstrained endpoints.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports aresetn]
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.first*/D}]
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports aresetn] -to [get_pins {u_axi_reset.first*/D}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# MODE
# test_mode is low in functional operation, so the synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
