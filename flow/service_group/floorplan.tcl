source [file dirname [info script]]/setup.tcl

load_netlist $::level_dir/1_synth.v

# OUTLINE
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
set core [[block] getCoreArea]
set site_width [um [[[lindex [[block] getRows] 0] getSite] getWidth]]

# MACROS
# Pairs run west to east along the north edge. Within a pair the MY macro has its pins on its
# east side and the R0 macro on its west side, so both face the channel between them.
set x [expr {[um [$core xMin]] + $west_strip}]
foreach pair $macro_pairs {
    lassign $pair master first second
    set found [instances_of $master]
    if {[llength $found] <= $second} {
        error "floorplan: expected more than $second instances of $master, found [llength $found]"
    }
    foreach index [list $first $second] orient {MY R0} {
        set macro [lindex $found $index]
        set width [um [[$macro getMaster] getWidth]]
        set height [um [[$macro getMaster] getHeight]]
        set y [snap [expr {[um [$core yMax]] - $height}] $macro_y_step]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + $width + ($orient eq "MY" ? $pin_channel : $back_gap)}]
        set x [expr {[um [$core xMin]] + ceil(($x - [um [$core xMin]]) / $site_width - 1e-6) * $site_width}]
    }
}
set last_macro_edge [expr {$x - $back_gap}]

# KEEP-OUTS
# A halo on the west and east sides of each macro, as a hard placement blockage too. tapcell
# cuts the rows under the macros and their halos. The south side needs none, as it has no pins.
set halo [dbu $macro_halo]
foreach macro [macros] {
    odb::dbBox_create $macro $halo 0 $halo 0
    set box [$macro getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [$box yMin] \
        [expr {[$box xMax] + $halo}] [$box yMax]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y 0

# PINS
# ring_in and ring_out bits share their x, so that stacked groups join straight across the
# channel. They sit in the free stretch of the north edge east of the macros.
set ring_bits [llength [get_ports {ring_in_flit[*]}]]
set die [[block] getDieArea]
set ring_x [expr {$last_macro_edge + $ring_pin_gap}]
for {set bit 0} {$bit < $ring_bits} {incr bit} {
    set x [expr {$ring_x + $bit * $ring_pin_pitch}]
    place_pin -pin_name "ring_in_flit\[$bit\]" -layer $pin_layer_north_south \
        -location [list $x [um [$die yMax]]] -force_to_die_boundary
    place_pin -pin_name "ring_out_flit\[$bit\]" -layer $pin_layer_north_south \
        -location [list $x [um [$die yMin]]] -force_to_die_boundary
}
foreach {edge patterns} $pin_edges {
    if {$edge in {top bottom}} continue
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:*
}
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south
save_stage 2_1_outline

# POWER GRID
source $here/pdn.tcl
save_stage 2_2_grid

# SCAN FLOPS
set swaps {}
foreach flop [get_lib_cells -quiet DFFHQNx*_ASAP7_75t_$::env(PRIMARY_TAG)] {
    set name [get_name $flop]
    dict set swaps $name [string map {DFFHQN SDFH} $name]
}
swap_scan_flops $swaps $scan_enable_port ICG*
global_connect

save_stage 2_floorplan
check_stage 0
