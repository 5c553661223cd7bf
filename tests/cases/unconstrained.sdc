source constraints/service_group.sdc
unset_output_delay -clock clk [get_ports {eg_valid eg_sop eg_eop eg_channel[*] eg_data[*]}]
