# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 and M6 straps serve the strips' own cells. M7 runs over the whole
# die, and M8 and M9 form the mesh that the bumps feed. The groups draw about 2 W/mm2, so M7
# straps stand every 5.4 um, and the M8 and M9 mesh every 12.5 um at 2 um, M8's widest. Cut
# pitches keep the M6-M7 and M8-M9 via arrays to the spacing rules, which the default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# GROUP GRID
# Each group brings its supply out on M6 over its whole outline. The M7 straps above join them.
define_pdn_grid -name groups -voltage_domains CORE -macro -cells $group_master
add_pdn_connect -grid groups -layers [list $group_supply_layer M7] -cut_pitch 0.078

pdngen
