# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so the macros carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# scan chains, from and to the top's own scan ports
set_input_delay {*}$at_clk -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set_input_delay {*}$at_clk -max 240 [get_ports {bus_valid bus_sop bus_eop bus_abort bus_data[*] bus_hash[*] bus_time[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {bus_valid bus_sop bus_eop bus_abort bus_data[*] bus_hash[*] bus_time[*]}]
set_output_delay {*}$at_clk -max 520 [get_ports bus_ready]
set_output_delay {*}$at_clk -min 15 [get_ports bus_ready]
set_input_delay {*}$at_clk -max 210 [get_ports rst_n]
set_input_delay {*}$at_clk -min 10 [get_ports rst_n]
set_input_delay {*}$at_clk -max 600 [get_ports {ring_in_flit[*]}]
set_input_delay {*}$at_clk -min 10 [get_ports {ring_in_flit[*]}]
set_output_delay {*}$at_clk -max 420 [get_ports {ring_out_flit[*]}]
set_output_delay {*}$at_clk -min 15 [get_ports {ring_out_flit[*]}]
set_output_delay {*}$at_clk -max 780 [get_ports {eg_valid eg_sop eg_eop eg_channel[*] eg_data[*]}]
set_output_delay {*}$at_clk -min 15 [get_ports {eg_valid eg_sop eg_eop eg_channel[*] eg_data[*]}]
set_input_delay {*}$at_clk -max 560 [get_ports eg_ready]
set_input_delay {*}$at_clk -min -35 [get_ports eg_ready]

# MODE
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
