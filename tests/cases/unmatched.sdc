source constraints/service_group.sdc
set_input_delay -clock clk -max 500 [get_ports bus_valid_typo]
