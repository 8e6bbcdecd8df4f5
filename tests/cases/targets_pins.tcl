read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [$block getTech]

# dr_valid moved from the west edge to the north
set bterm [$block findBTerm dr_valid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M5] 20016 [expr {[$die yMax] - 192}] 20040 [$die yMax]
$bpin setPlacementStatus PLACED

# A VDD pin on M7
set bpin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $bpin [$tech findLayer M7] [$die xMin] 40000 [$die xMax] 40544
$bpin setPlacementStatus PLACED

write_db $::env(STAGE_OUT)
