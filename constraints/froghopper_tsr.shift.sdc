# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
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
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# scan chains
set_input_delay {*}$at_clk -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set ingress_in [get_ports {ing0_valid ing0_sop ing0_eop ing0_data[*] ing1_valid ing1_sop ing1_eop ing1_data[*]}]
set_input_delay {*}$at_clk -max 390 $ingress_in
set_input_delay {*}$at_clk -min 0 $ingress_in
set_output_delay {*}$at_clk -max 390 [get_ports {ing0_ready ing1_ready}]
set_output_delay {*}$at_clk -min 0 [get_ports {ing0_ready ing1_ready}]
set egress_out [get_ports {eg*_valid eg*_sop eg*_eop eg*_channel[*] eg*_data[*]}]
set_output_delay {*}$at_clk -max 440 $egress_out
set_output_delay {*}$at_clk -min 0 $egress_out
set_input_delay {*}$at_clk -max 440 [get_ports {eg*_ready}]
set_input_delay {*}$at_clk -min 0 [get_ports {eg*_ready}]
set axi_in [get_ports {s_axi_*} -filter "direction == input"]
set axi_out [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$at_aclk -max 1070 $axi_in
set_input_delay {*}$at_aclk -min 0 $axi_in
set_output_delay {*}$at_aclk -max 1070 $axi_out
set_output_delay {*}$at_aclk -min 0 $axi_out
set_input_delay {*}$at_clk -max 490 [get_ports mclk_sync]
set_input_delay {*}$at_clk -min 0 [get_ports mclk_sync]

# RESETS
# With test_mode high the resets bypass their synchronizers and reach the flops directly, as
# scan patterns drive them. They are bounded to one shift cycle and hold is not checked,
# because the tester holds them still around each shift edge.
# The zero input delays only give the bound a start, without which the timer counts the
# synchronizers' first flops as unconstrained endpoints.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports aresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# MODE
# Every scan flop shifts and every clock gate is open while scan_en is high, and test_mode
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
