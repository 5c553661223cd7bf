source flow/froghopper_tsr/setup.tcl

# The placed top from its DEF, on the partition abstract of the scratch folder's views, so that
# the group pins follow that LEF.
read_kit
read_def $::level_dir/3_place.def

# The DEF holds no connection rules, so the supply pins of later cells are joined as the
# floorplan joins them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::level_dir/3_place.odb
