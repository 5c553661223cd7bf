source constraints/service_group.sdc

# MODE
# scan_en is held low in functional operation. The layout reads service_group.sdc, where it is
# left free so that it gets a buffer tree and the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
