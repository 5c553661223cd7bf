read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(CHECK_ABSTRACT)] {
    read_lef $lef
}
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Each "expect" comment gives a line that scripts/check_top.tcl must print for the fault that
# follows it.

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]
}

# SI pins fed by a net, through repeaters
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[scan_inputs [[$inst getFirstOutput] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

proc first_flop {chain} {
    [lindex [scan_inputs [[$::block findBTerm "scan_in\[$chain\]"] getNet]] 0] getInst
}

proc next_flop {flop} {
    [lindex [scan_inputs [[$flop findITerm QN] getNet]] 0] getInst
}

proc move_to {si net} {
    $si disconnect
    $si connect $net
}

proc move_group {name dx dy {orient R0}} {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

# GROUPS
# expect FAIL channel u_group_2 to u_group_3: 20.934 um, over 10.0
# expect FAIL channel u_group_3 to u_group_4: the groups overlap by 9.066 um
move_group u_group_3 0 -15000
# expect FAIL u_group_5 is MY, not R0
move_group u_group_5 0 0 MY
# expect FAIL groups are not in index order along the column
set north [lindex [[$block findInst u_group_0] getLocation] 1]
set south [lindex [[$block findInst u_group_1] getLocation] 1]
move_group u_group_0 0 [expr {$south - $north}]
move_group u_group_1 0 [expr {$north - $south}]
# expect FAIL groups stand at 2 x positions: 20.736, 21.168 um
# expect FAIL u_group_6 ends 5.400 um west of the core's east edge, not 4.590 to 5.022
move_group u_group_6 -432 0

# CLOCKS
# The tenth flop of the aclk chain 175 leaves it and goes in after the first flop of chain 160.
# expect FAIL chain 160 mixes clocks
set flop [first_flop 175]
for {set step 1} {$step < 10} {incr step} {
    set flop [next_flop $flop]
}
set after [lindex [scan_inputs [[$flop findITerm QN] getNet]] 0]
move_to $after [[$flop findITerm SI] getNet]
set head [first_flop 160]
set second [lindex [scan_inputs [[$head findITerm QN] getNet]] 0]
move_to [$flop findITerm SI] [[$head findITerm QN] getNet]
move_to $second [[$flop findITerm QN] getNet]

# LENGTH
# Chain 162 is hung behind the last flop of chain 161.
# expect FAIL chain 161 exceeds 300 flops
# expect FAIL chain 162 holds no flop
set last [first_flop 161]
while {[llength [scan_inputs [[$last findITerm QN] getNet]]]} {
    set last [next_flop $last]
}
move_to [[first_flop 162] findITerm SI] [[$last findITerm QN] getNet]

# SYNCHRONIZER
# expect FAIL chain 174 ends on the synchronizer stage u_core_reset.first$_DFF_P_
set port [$block findBTerm {scan_out[174]}]
$port disconnect
$port connect [[[$block findInst {u_core_reset.first$_DFF_P_}] findITerm QN] getNet]

# GROUP SCAN PORTS
# expect FAIL chain 163 enters u_group_2/scan_in[5]
# expect FAIL scan_in[45] reaches nothing, not u_group_2/scan_in[5] alone
move_to [[$block findInst u_group_2] findITerm {scan_in[5]}] [[$block findBTerm {scan_in[163]}] getNet]

# LAYERS
# expect FAIL signal nets with special shapes above M7: rst_n (1)
# A net's special wiring is written only for a special net.
set net [$block findNet rst_n]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer M9] 10000 10000 20000 10200 STRIPE
# expect FAIL the supply above M7 lies on M8 and M9 and Pad, not M8 and M9
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Pad] 10000 20000 20000 22000 STRIPE
# expect FAIL signal nets with wires above M7: scan_en (1)
set net [$block findNet scan_en]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 10000 30000
$encoder addPoint 10000 40000
$encoder end
# expect FAIL signal nets without a wire: mclk_sync (1 of
odb::dbWire_destroy [[$block findNet mclk_sync] getWire]

write_def $::env(FAULT_TARGET)
