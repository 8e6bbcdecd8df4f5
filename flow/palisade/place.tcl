source [file join [file dirname [info script]] libraries.tcl]
read_db build/palisade/3_1_scan.odb
read_sdc flow/palisade/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# NORTH BAND
# The hit port registers and the configuration registers are held in the band above the banks, beside the ray
# unit's pins and the grouper's configuration pins. Membership is set here because the scan stage recreates the flops.
source [file join [file dirname [info script]] partitions.tcl]
set die [$block getDieArea]
set band [odb::dbRegion_create $block north_band]
odb::dbBox_create $band [$grouper_box xMax] [ord::microns_to_dbu $array_north] [$die xMax] [$die yMax]
set band_group [odb::dbGroup_create $band north_band]
foreach inst [$block getInsts] {
  if {[regexp {^u_(hit_ports|config)\.} [$inst getName]]} {
    $band_group addInst $inst
  }
}
puts "NORTH BAND [llength [$band_group getInsts]] cells"

# SCAN ENABLE
# Setup at the main clock matters only in functional mode, where scan_en is low, since shifting runs at 100 MHz.
# The enable is held low for the placer's timing and for setup repair, and released while its own net is buffered.
set_case_analysis 0 [get_ports scan_en]

# GLOBAL PLACEMENT
# A first pass without the pins draws the cells to the partitions' pins, then the pins follow the cells.
global_placement -skip_io -density 0.60
source [file join [file dirname [info script]] pin_regions.tcl]
global_placement -timing_driven -density 0.60

# SCAN CHAIN
source [file join [file dirname [info script]] settings.tcl]
source flow/tcl/stitch.tcl

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
report_worst_slack -max

# CELLS OVER PARTITIONS
# The resizer stands repair buffers along a net's straight path, which can lie over a partition. In R27 one stood
# 9 um inside the bank's north edge, where the nearest rows outside the band's region were 41 um away, out of the
# detailed placer's reach (DPL-0036). Such a cell moves just outside the partition's nearest edge.
set partition_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set step [ord::microns_to_dbu 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $partition_boxes {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    puts "PLACE [$inst getName] moves off a partition by [format %.1f [expr {double($distance) / $step}]] um"
    break
  }
}

# DETAILED PLACEMENT
# The detailed placer keeps other cells out of a region, so the port and repair buffers that the resizer put in the
# band join its group.
set band_box [lindex [$band getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x >= [$band_box xMin] && $y >= [$band_box yMin]} {
    $band_group addInst $inst
  }
}
puts "NORTH BAND [llength [$band_group getInsts]] cells"

detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/palisade/3_2_place.odb
