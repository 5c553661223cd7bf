set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first library sets the units, and the macros come last.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(CLOCK_GATE_CELL)

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so the sign-off's
# register-by-register checks and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# SOURCES
set read_options [list -top $design]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)

# CONSTRAINTS
set sdc_options {}
foreach dir $::env(SDC_DIRS) {
    lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# BUILD
set stages $results/1_synth_hints
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages
write_hints $stages
write_netlist $results/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
