# VISIBILITY MACROS
# Stacked against the west edge from the north edge down, mirrored so that their pins face east.
set row_height 0.270

# Macro y sits on a multiple of 2.16 um, which is on both the 0.27 um rows and the 0.048 um M4 tracks.
# On the row grid alone the lower visibility macro's M4 pins fell 6 nm off track and four of them had no access (DRT-0255).
set track_grid 2.16
set site_width 0.054
set visibility [instances_of fakeregfile_128x64]
set top [$core yMax]
set x [$core xMin]
foreach inst $visibility {
  set height [[$inst getMaster] getHeight]
  set y [on_grid [expr {double($top - $height) / $dbu}] 0 $track_grid]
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
set y [on_grid [expr {double([$core yMax] - [[$record getMaster] getHeight]) / $dbu}] 0 $track_grid]
$record setOrient R0
$record setLocation $x $y
$record setPlacementStatus FIRM
