source flow/froghopper_tsr/setup.tcl
source flow/froghopper_tsr/clocked.tcl

read_kit
read_db $::level_dir/$::env(PROBE_STAGE).odb

# LEAVES OF CLK
# Each leaf's driver cell, fanout and the half perimeter of its pins' box.
set cells {}
set spans {}
foreach leaf [clock_leaves clk] {
    set master [[[net_driver $leaf] getInst] getMaster]
    set xs {}
    set ys {}
    set fanout 0
    foreach iterm [$leaf getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} { incr fanout }
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict incr cells [$master getName]
    lappend spans [list $fanout $span]
}
set count [llength $spans]
set fanout [expr {[tcl::mathop::+ {*}[lmap entry $spans { lindex $entry 0 }]] / double($count)}]
set span [expr {[tcl::mathop::+ {*}[lmap entry $spans { lindex $entry 1 }]] / double($count)}]
puts [format "leaves %s %d, mean fanout %.1f, mean span %.1f um, per sink %.2f um" $::env(PROBE_STAGE) $count $fanout $span [expr {$span / $fanout}]]
dict for {name number} $cells {
    puts "leaves $::env(PROBE_STAGE) driver $name $number"
}

