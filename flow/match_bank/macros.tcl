# VISIBILITY MACROS
# Stacked against the west edge from the north edge down, mirrored so that their pins face east.
set row_height 0.270
set site_width 0.054
set visibility [instances_of fakeregfile_128x64]
set top [$core yMax]
set x [$core xMin]
foreach inst $visibility {
  set height [[$inst getMaster] getHeight]
  set y [on_grid [expr {double($top - $height) / $dbu}] [$core yMin] $row_height]
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set top $y
}

# RECORD MACRO
# Beside the stack, its pins facing theirs across a 12 um pin channel, against the north edge.
set channel 12.0
set record [lindex [instances_of fakeram7_256x32] 0]
set stack_width [[[lindex $visibility 0] getMaster] getWidth]
set x [on_grid [expr {double([$core xMin] + $stack_width) / $dbu + $channel}] [$core xMin] $site_width]
set y [on_grid [expr {double([$core yMax] - [[$record getMaster] getHeight]) / $dbu}] [$core yMin] $row_height]
$record setOrient R0
$record setLocation $x $y
$record setPlacementStatus FIRM
