# Floorplan with planted faults
read_db $::env(FLOW_OUT)/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Move a request pin from the west edge to the south edge
set bterm [$block findBTerm {req_data[5]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {50 * $dbu}] 0 [expr {50 * $dbu + 24}] 200
$bpin setPlacementStatus FIRM

# Put a sample pin on M4, which the south edge does not use
set bterm [$block findBTerm {sample_data[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M4] {*}$corners
$bpin setPlacementStatus FIRM

# Turn the second bank so that its pins face away from its partner
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set bank [lindex [lsort -dictionary -index 0 $banks] 1 1]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MY" : "R0"}]
$bank setPlacementStatus FIRM

# Add a fifth return SRAM in the south-west quarter, with no keep-out
set spare [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x256] spare_return]
$spare setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$spare setPlacementStatus FIRM

# Allow signals on M9
$block setMaxRoutingLayer 9

# Route one signal net on M8
set tech [[ord::get_db] getTech]
set net ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
        set net $candidate
        break
    }
}
if {$net eq ""} {
    error "no unrouted signal net to plant a wire on"
}
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {30 * $dbu}]
$encoder addPoint [expr {40 * $dbu}] [expr {30 * $dbu}]
$encoder end

write_db $::env(FLOW_OUT)/bad/faults.odb
