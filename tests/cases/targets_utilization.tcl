read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Unconnected buffers stacked at the core's corner until the cell area passes 70% of the core
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set added [expr {int(0.70 * [$core dx] * [$core dy] / $cell_area)}]
for {set index 0} {$index < $added} {incr index} {
  set inst [odb::dbInst_create $block $master extra_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $added buffers"

write_db $::env(STAGE_OUT)
