# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M6 straps every 20 rows, pins on M6. M5 straps stand at
# half that pitch: the macro grid takes the core grid's straps out of each macro's halo, so the
# rows of a pin channel between two macros reach only the straps inside it, and at a pitch of
# 5.4 um the rails there dropped more than the partition's share of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' rails run on M4 inside them, 0.048 um short of each side. M5 straps cross each
# macro at a pitch that keeps the last pair on the rails, and join them to the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
