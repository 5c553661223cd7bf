# OUTLINE
# Frozen at the first synthesis with CHANNELS = 24: cells and macros over 54% of the core,
# 1.5 wide to 1 tall, in whole rows and sites.
set site asap7sc7p5t
set core_rows 415                ;# 112.05 um
set core_sites 3113              ;# 168.10 um
set core_space 1.08
set core_aspect 1.5              ;# width over height
set start_utilization 54         ;# cells and macros over the core, percent
set first_synthesis_area 10188.5 ;# um2, 3166.1 of cells and 7022.4 of macro footprints
set max_placed_utilization 70    ;# percent, room kept for the clock tree and hold buffers

# MACROS
# Each pair puts its pins into one shared channel, MY on the west and R0 on the east.
set macro_pairs {
    {fakeram_256x64 0 1}
    {fakeram_256x128 0 1}
    {fakeram_256x128 2 3}
}
set west_strip 8.10              ;# bus capture and lookup logic west of the first pair
set pin_channel 9.72             ;# between the pin edges of a pair
set back_gap 2.16                ;# between pairs, back to back
set macro_halo 1.08              ;# keep-out on the west and east sides
set macro_y_step 0.048           ;# M4 track pitch, so the macro pins land on tracks
set hold_buffers_per_pin 5
set hold_buffer BUFx2_ASAP7_75t_L

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_edges {
    left   {clk rst_n bus_* scan_en scan_in* scan_out*}
    right  {eg_*}
    top    {ring_in_flit*}
    bottom {ring_out_flit*}
}
set ring_pin_pitch 0.288          ;# six M5 tracks
set ring_pin_gap 2.16             ;# from the east edge of the last pair to the first ring pin

# LAYERS
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set supply_pin_layer M6

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.68

# SPARE CELLS
set spare_groups 28             ;# of 16 cells, shared by registers
set spare_cover_groups 9        ;# at the farthest registers, the fewest that meet the reach
set spare_reach_margin 2.0      ;# um, kept for the moves of the clock tree and repair

# SCAN
set scan_chains 20
set scan_chain_longest 300
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_enable_port scan_en
