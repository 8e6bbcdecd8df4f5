read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# A VDD strap on M7 across the partition, above its top layer
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[$block getTech] findLayer M7]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $swire $layer [$die xMin] $y [$die xMax] [expr {$y + 544}] STRIPE

write_db $::env(STAGE_OUT)
