read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# orientation: the east bank of the first pair turned to face east
set bank [$block findInst {u_banks.g_bank\[1\].u_sram.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# pin side: an egress output moved to the west edge
set pin [lindex [[$block findBTerm eg_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M4] 0 $y0 $width $y1

# keep-out: the first reader of bus_valid moved into the halo west of hash table way 1
set way [[$block findInst {u_table.g_way\[1\].u_sram.u_macro}] getBBox]
set victim ""
foreach iterm [[[$block findBTerm bus_valid] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set victim [$iterm getInst]
        break
    }
}
$victim setLocation [expr {[$way xMin] - 540}] [expr {[$way yMin] + 2700}]

# chain: one scan flop fed from its own output, which cuts its chain in two
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect [[$inst findITerm QN] getNet]
        break
    }
}

# layers: a supply strap on M7
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] 10000 10000 20000 10200 STRIPE

write_def $::env(FAULT_TARGET)
