# OUTLINE
# The die follows the partition's outline, read from its abstract: a west strip, the column of
# eight groups with channels between them, an east strip, and end strips north and south. Each
# size is rounded to whole sites or rows.
set site asap7sc7p5t
set core_space 1.08
set group_master service_group
set groups 8
set west_strip 20.0               ;# ingress, merge, spine source, bridge, ring master, bus taps
set east_strip 5.0                ;# egress port buffers
set end_strip 8.0                 ;# ring end registers, north and south
set group_channel 6.0             ;# the specification's limit is 10 um
# The group's pins lie on its own M4 and M5 tracks, which start at its origin. Its origin
# therefore lies on the top's M5 track pitch and site width in x and on the M4 track pitch in
# y, or the router finds no access to any of its pins.
set group_x_grid 0.432            ;# 9 M5 tracks, 8 sites
set group_y_grid 0.048            ;# one M4 track

# REGIONS
# Each tap register set lies in a band of the west strip beside its group, each ring end
# register in its end strip, and the ring master at mid-height.
set tap_band 8.1                  ;# wide, against the group's west edge
set tap_pattern {u_spine.u_tap_%d.*}
set ring_end_patterns {north u_ring_north.* south u_ring_south.*}
set ring_end_width 40.0           ;# from the west edge of the core
set ring_master_pattern {u_ring_master.*}
set ring_master_height 40.0       ;# centred at mid-height

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set ingress_pins {ing0_* ing1_*}
set ingress_span 120.0            ;# centred at mid-height
set control_pins {clk aclk rst_n aresetn mclk_sync scan_en test_mode s_axi_*}
set control_span 40.0             ;# north of the ingress pins
set top_scan_span 40.0            ;# south of the ingress pins
set group_scan_chains 20
set top_scan_first 160
set top_scan_chains 16

# LAYERS
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set group_supply_layer M6
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.60

# SPARE CELLS
set spare_groups 20             ;# of 16 cells, shared by registers
set spare_cover_groups 6        ;# at the farthest registers, the fewest that meet the reach
set spare_reach_margin 2.0      ;# um, kept for the moves of the clock tree and repair
set spare_unit_clocks {u_bridge aclk}  ;# units whose spare flops run on another clock than clk

# SCAN
set scan_chain_longest 300
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_enable_port scan_en
# The reset synchronizers stay out of the chains.
set scan_excluded {u_core_reset.* u_axi_reset.*}
