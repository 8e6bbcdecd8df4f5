set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/grouper.lef
read_lef $views/match_bank.lef
source [file join [file dirname [info script]] libraries.tcl]

read_verilog build/palisade/1_synth.v
link_design palisade

# PARTITIONS
set block [ord::get_db_block]
set grouper [sta::sta_to_db_inst [get_cells -filter "ref_name == grouper"]]
set banks {}
foreach name [lsort [lmap cell [get_cells -filter "ref_name == match_bank"] {get_full_name $cell}]] {
  lappend banks [$block findInst $name]
}

set grouper_width [ord::dbu_to_microns [[$grouper getMaster] getWidth]]
set grouper_height [ord::dbu_to_microns [[$grouper getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]

# DIE SIZE
# Partitions keep 6 um to the die edge, room for the port buffers, and 12 um between each other, the limit for a
# channel, which holds the top's own logic. The width is then fixed by the grouper and two banks side by side, and
# the square leaves the north band above the banks.
set site [[lindex [[$block getDataBase] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set edge 6.0
set channel 12.0
set keepout 30.0

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set grouper_x [snap_down $edge $site_width]
set left_x [snap_down [expr {$grouper_x + $grouper_width + $channel}] $site_width]
set right_x [snap_down [expr {$left_x + $bank_width + $channel}] $site_width]
set south_y [snap_down $edge $row_height]
set north_y [snap_down [expr {$south_y + $bank_height + $channel}] $row_height]

set band_least [expr {$keepout + 2 * $channel}]
set die_width [expr {$right_x + $bank_width + $edge}]
set die_height [expr {$north_y + $bank_height + $band_least}]
set die [expr {ceil(max($die_width, $die_height) / $row_height - 1e-6) * $row_height}]
set grouper_y [snap_down [expr {$die - $edge - $grouper_height}] $row_height]

puts [format "DIE %.3f um square, grouper %.3f x %.3f um, bank %.3f x %.3f um" \
  $die $grouper_width $grouper_height $bank_width $bank_height]

# The core stands two rows in from the die edge, so the outer rails keep their vias.
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$die - $margin}] [expr {$die - $margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# place_macro moves a partition onto the routing tracks of its pins. We step each one down by sites and rows until
# that move is nil, so it stands on the placement grid and on track alike, and a channel only narrows.
proc place_on_grid {inst x y orientation site_width row_height} {
  foreach axis {x y} step [list $site_width $row_height] {
    for {set count 0} {$count < 16} {incr count} {
      set location [expr {$axis == "x" ? [list [expr {$x - $count * $step}] $y] : [list $x [expr {$y - $count * $step}]]}]
      $inst setPlacementStatus NONE
      place_macro -macro_name [$inst getName] -location $location -orientation $orientation
      set placed [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
      if {abs([lindex $placed 0] - [lindex $location 0]) < 1e-4 && $axis == "x"} {
        set x [lindex $placed 0]
        break
      }
      if {abs([lindex $placed 1] - [lindex $location 1]) < 1e-4 && $axis == "y"} {
        set y [lindex $placed 1]
        break
      }
    }
  }
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Each position counts from its neighbour as placed. The banks are mirrored so that their signal pins face the
# center of the array.
proc east_edge {inst} {
  return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

proc north_edge {inst} {
  return [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

lassign $banks bank0 bank1 bank2 bank3
place_on_grid $grouper $grouper_x $grouper_y R0 $site_width $row_height

set left_x [snap_down [expr {[east_edge $grouper] + $channel}] $site_width]
place_on_grid $bank2 $left_x $south_y MX $site_width $row_height
set north_y [snap_down [expr {[north_edge $bank2] + $channel}] $row_height]
place_on_grid $bank0 $left_x $north_y R0 $site_width $row_height

set right_x [snap_down [expr {[east_edge $bank2] + $channel}] $site_width]
place_on_grid $bank3 $right_x $south_y R180 $site_width $row_height
set right_x [snap_down [expr {[east_edge $bank0] + $channel}] $site_width]
place_on_grid $bank1 $right_x $north_y MY $site_width $row_height

puts [format "NORTH BAND %.3f um" [expr {$die - [north_edge $bank0]}]]
foreach inst [concat [list $grouper] $banks] {
  set box [$inst getBBox]
  puts [format "PARTITION %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# THERMAL SENSOR KEEP-OUT
# Midway up the north band and over the channel between the bank columns, so it stands between the hit pins and
# the banks, off the die's center. The hit path passes beside it, and above it on M5 and up.
set column_channel_x [expr {([east_edge $bank0] + [ord::dbu_to_microns [[$bank1 getBBox] xMin]]) / 2}]
set band_bottom [north_edge $bank0]
set keepout_x [snap_down [expr {$column_channel_x - $keepout / 2}] $site_width]
set keepout_y [snap_down [expr {($band_bottom + $die - $keepout) / 2}] $row_height]
set keepout_box [list $keepout_x $keepout_y [expr {$keepout_x + $keepout}] [expr {$keepout_y + $keepout}]]
puts [format "KEEPOUT %.3f %.3f to %.3f %.3f" {*}$keepout_box]

create_blockage -region $keepout_box

set tech [$block getTech]
set keepout_dbu [lmap value $keepout_box {ord::microns_to_dbu $value}]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# ROWS
# Rows stop 1 um short of each partition and at the keep-out's edge, so no tap or rail lands inside either. The rows
# that touch the keep-out from above or below are cut as well, since their rail on its edge has no room for vias.
cut_rows -halo_width_x 1 -halo_width_y 1

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keepout_dbu 1] || [$box yMin] > [lindex $keepout_dbu 3]} continue
  if {[$box xMax] <= [lindex $keepout_dbu 0] || [$box xMin] >= [lindex $keepout_dbu 2]} continue
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set site_dbu [$site getWidth]
  set west_sites [expr {([lindex $keepout_dbu 0] - [$box xMin]) / $site_dbu}]
  set east_start [expr {[$box xMin] + int(ceil(double([lindex $keepout_dbu 2] - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  set west_start [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $west_start $origin_y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
source [file join [file dirname [info script]] pin_regions.tcl]

write_db build/palisade/2_1_floorplan.odb
