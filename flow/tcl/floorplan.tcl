source flow/tcl/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# A partition whose RTL changed after freeze names its frozen core, so the change moves its utilization, never its
# outline. Otherwise cell and macro area over the starting utilization gives the core, as it did at freeze.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$area / $utilization}]
  set site_width 0.054
  set row_height 0.270
  set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
}
set margin 1.080

puts "OUTLINE cell_area [format %.1f $area] core [format %.3f $core_width] x [format %.3f $core_height],\
  utilization [format %.1f [expr {100 * $area / ($core_width * $core_height)}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# TRACKS
source $kit/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUT)
