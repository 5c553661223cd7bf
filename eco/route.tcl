source [file join [file dirname [file normalize [info script]]] .. flow service_group setup.tcl]

set reports $::level_dir/reports

# SCRATCH LAYOUT
# Every net but the changed ones is special wiring here, so the router sees their wires as
# fixed shapes and routes the changed nets alone.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::level_dir/6_eco_scratch.def
set_wires_and_cells
set_layers

# ROUTE
global_route -congestion_report_file $reports/6_eco_congestion.rpt -verbose
detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::level_dir/6_eco_routed.def
