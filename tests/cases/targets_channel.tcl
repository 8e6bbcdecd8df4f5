read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# The grouper pushed against the west edge, which widens its channel to the banks
set grouper [$block findInst u_grouper]
lassign [$grouper getLocation] x y
set status [$grouper getPlacementStatus]
$grouper setPlacementStatus PLACED
$grouper setLocation [[$block getDieArea] xMin] $y
$grouper setPlacementStatus $status
puts "u_grouper moved from x [expr {double($x) / [$block getDbUnitsPerMicron]}] um to the die edge"

write_db $::env(STAGE_OUT)
