source [file dirname [info script]]/setup.tcl

load_netlist $::level_dir/1_synth.v

# OUTLINE
set master [[ord::get_db] findMaster $group_master]
if {$master eq "NULL"} {
    error "floorplan: no abstract of $group_master was read"
}
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} break
}
set row_height [expr {[$found getHeight] / $microns}]
set site_width [expr {[$found getWidth] / $microns}]
set group_width [expr {[$master getWidth] / $microns}]
set group_height [expr {[$master getHeight] / $microns}]
set west [expr {ceil($west_strip / $site_width - 1e-6) * $site_width}]
set east [expr {ceil($east_strip / $site_width - 1e-6) * $site_width}]
set end [expr {ceil($end_strip / $row_height - 1e-6) * $row_height}]
set channel [expr {round($group_channel / $row_height) * $row_height}]
set core_sites [expr {round(($west + $group_width + $east) / $site_width)}]
set core_rows [expr {round((2 * $end + $groups * $group_height + ($groups - 1) * $channel) / $row_height)}]
puts "floorplan: core of $core_sites sites by $core_rows rows, channels of [format %.2f $channel] um"

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
set core [[block] getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]
set mid [expr {($core_y + $core_top) / 2}]

# GROUPS
# One column against the east strip, u_group_0 at the north, all R0.
set group_x [expr {ceil(($core_x + $west) / $group_x_grid - 1e-6) * $group_x_grid}]
set group_spans {}
for {set group 0} {$group < $groups} {incr group} {
    set y [snap [expr {$core_top - $end - $group_height - $group * ($group_height + $channel)}] $group_y_grid]
    place_macro -macro_name u_group_$group -location [list $group_x $y] -orientation R0 -exact
    dict set group_spans $group [list $y [expr {$y + $group_height}]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# PINS
# clk and aclk enter side by side at mid-height. Ingress is centred on them, the other control
# ports lie north of it and the top's own chains south of it. Each group's chains and egress
# lie level with the group, clear of those bands.
set die [[block] getDieArea]
set west_edge [um [$die xMin]]
place_pin -pin_name clk -layer $pin_layer_west_east -location [list $west_edge $mid] -force_to_die_boundary
place_pin -pin_name aclk -layer $pin_layer_west_east -location [list $west_edge [expr {$mid + 0.96}]] \
    -force_to_die_boundary

set ingress_low [expr {$mid - $ingress_span / 2}]
set ingress_high [expr {$mid + $ingress_span / 2}]
set_io_pin_constraint -pin_names [get_ports $ingress_pins] -region left:$ingress_low-$ingress_high
set control {}
foreach port [get_ports $control_pins] {
    if {[get_name $port] ni {clk aclk}} {
        lappend control $port
    }
}
set_io_pin_constraint -pin_names $control -region left:$ingress_high-[expr {$ingress_high + $control_span}]
set top_scan {}
for {set chain $top_scan_first} {$chain < $top_scan_first + $top_scan_chains} {incr chain} {
    lappend top_scan [format $scan_in_format $chain] [format $scan_out_format $chain]
}
set_io_pin_constraint -pin_names [get_ports $top_scan] \
    -region left:[expr {$ingress_low - $top_scan_span}]-$ingress_low

set busy_low [expr {$ingress_low - $top_scan_span}]
set busy_high [expr {$ingress_high + $control_span}]
foreach group [dict keys $group_spans] {
    lassign [dict get $group_spans $group] low high
    set_io_pin_constraint -pin_names [get_ports eg${group}_*] -region right:$low-$high
    set chains {}
    for {set chain 0} {$chain < $group_scan_chains} {incr chain} {
        set index [expr {$group * $group_scan_chains + $chain}]
        lappend chains [format $scan_in_format $index] [format $scan_out_format $index]
    }
    if {$low < $busy_high && $high > $busy_low} {
        if {$high - $busy_high > $busy_low - $low} {
            set low $busy_high
        } else {
            set high $busy_low
        }
    }
    set_io_pin_constraint -pin_names [get_ports $chains] -region left:$low-$high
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
swap_scan_flops $swaps $scan_enable_port ICG* $scan_excluded
global_connect

# REGIONS
# Fences: members stay inside and other cells outside. The placer ignores softer regions. They
# are drawn after the scan swap, which makes the flops anew.
proc region_of {name box patterns} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [[block] getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no cell matches $patterns for region $name"
    }
    puts "floorplan: region $name holds $members cells"
}

foreach group [dict keys $group_spans] {
    lassign [dict get $group_spans $group] low high
    region_of tap_$group [list [expr {$group_x - $tap_band}] $low $group_x $high] \
        [list [format $tap_pattern $group]]
}

# The tap flops have only QN, so an inverter stands between each one and its group pin. The
# inverters join the tap fence. Outside it the placer left them on the group's west edge, and
# legalization moved one 200 um away, into the east strip.
foreach group [dict keys $group_spans] {
    set fence [[block] findGroup tap_$group]
    set joined 0
    foreach pin [[[block] findInst u_group_$group] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
        set fed_by_tap 1
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set source [[$input getNet] getFirstOutput]
            if {$source eq "NULL" || [[$source getInst] getGroup] ne $fence} {
                set fed_by_tap 0
            }
        }
        if {$fed_by_tap} {
            $fence addInst $cell
            incr joined
        }
    }
    puts "floorplan: region tap_$group takes $joined cells that drive u_group_$group"
}

# The ring master sits at mid-height west of the taps, and each end register's fence at the
# west end of its strip, so that the two long hops of the ring are equal.
foreach {side pattern} $ring_end_patterns {
    if {$side eq "north"} {
        set box [list $core_x [expr {$core_top - $end}] [expr {$core_x + $ring_end_width}] $core_top]
    } else {
        set box [list $core_x $core_y [expr {$core_x + $ring_end_width}] [expr {$core_y + $end}]]
    }
    region_of ring_$side $box [list $pattern]
}
set half [expr {$ring_master_height / 2}]
region_of ring_master [list $core_x [expr {$mid - $half}] [expr {$group_x - $tap_band}] [expr {$mid + $half}]] \
    [list $ring_master_pattern]

save_stage 2_floorplan
check_stage 0
