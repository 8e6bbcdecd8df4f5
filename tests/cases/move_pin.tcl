read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# dr_valid moved to the north edge, which the floorplan check must refuse
set bterm [$block findBTerm dr_valid]
set old [lindex [$bterm getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 1000 [expr {[$die yMax] - 192}] 1024 [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(STAGE_OUT)
