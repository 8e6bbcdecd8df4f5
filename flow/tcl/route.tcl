set ::clock_tree_built 1
source flow/tcl/corners.tcl
source flow/tcl/markers.tcl
set logs [file join build $level logs]

# LAYERS
# Partitions route up to M6, where the top meets their supply pins, and the top up to M7.
if {![info exists top_layer]} {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# MACRO PIN ACCESS
# The read multiplexers pack the first rows beside the macro pins, and the router then found no way out of some
# pins. A strip of 2 um of rows beside each macro's pin edge is kept free of cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {2 * $dbu}]

# Edge of the endcaps that face a macro edge, so that the strip starts beside them
proc endcap_edge {edge direction} {
  set reach [expr {3 * $::dbu}]
  set found $edge
  foreach inst [$::block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    if {$direction > 0 && [$bbox xMin] >= $edge && [$bbox xMin] < $edge + $reach} {
      set found [expr {max($found, [$bbox xMax])}]
    }
    if {$direction < 0 && [$bbox xMax] <= $edge && [$bbox xMax] > $edge - $reach} {
      set found [expr {min($found, [$bbox xMin])}]
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [lindex [$iterm getAvgXY] 1]
      break
    }
  }
  if {abs($pin_x - [$bbox xMax]) < abs($pin_x - [$bbox xMin])} {
    set start [endcap_edge [$bbox xMax] 1]
    odb::dbBlockage_create $block $start [$bbox yMin] [expr {$start + $strip}] [$bbox yMax]
  } else {
    set start [endcap_edge [$bbox xMin] -1]
    odb::dbBlockage_create $block [expr {$start - $strip}] [$bbox yMin] $start [$bbox yMax]
  }
}
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file [file join $logs 9_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners "global route"

# REPAIR
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
source flow/tcl/hold.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $logs 9_congestion_repair.rpt]
estimate_parasitics -global_routing
report_corners "global route repaired"

# ANTENNAS
# The technology LEF has no antenna rules and the kit no diode, so this only confirms a clean check.
repair_antennas -iterations 5
check_antennas

# DETAILED ROUTE
set drc_report [file join $logs 9_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
check_antennas

lassign [router_markers $drc_report] markers
puts "DRC $markers markers after detailed route"

write_db $::env(STAGE_OUT)
