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
