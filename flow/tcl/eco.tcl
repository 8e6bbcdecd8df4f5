set ::clock_tree_built 1
source flow/tcl/corners.tcl
set block [ord::get_db_block]
set logs [file join build $level logs]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Repair reads the routed wires, as sign-off does, where global routing's estimate left the last few ps unseen.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_corners "routed"

# CELLS BEFORE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Only endpoints that miss are repaired, and hold is checked again after, since a resized driver can speed a
# short path.
if {![info exists top_layer]} {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so the router connects it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [file join $logs 9_eco_congestion.rpt]

# DETAILED ROUTE
if {[dict size $touched]} {
  set drc_report [file join $logs 9_eco_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  set markers 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  puts "DRC $markers markers after the ECO's detailed route"
}
check_antennas

write_db $::env(STAGE_OUT)
