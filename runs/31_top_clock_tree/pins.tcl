source flow/froghopper_tsr/setup.tcl
read_kit
read_db $::level_dir/3_place.odb
set master [[ord::get_db] findMaster service_group]
foreach name {clk aclk} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { puts "pins $name none"; continue }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "pins $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "service_group"} continue
    set it [$inst findITerm clk]
    lassign [$it getAvgXY] ok x y
    puts "pins inst [$inst getName] [$inst getOrient] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] clk at [um $x] [um $y]"
}
