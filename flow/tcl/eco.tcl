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
# Threshold swaps come first. They keep every cell's footprint and pins, so only their own nets are routed
# again. Endpoints that still miss get the general repair, whose new and moved cells are routed again as well.
# Hold is checked again after, since a faster driver can break a short path.
if {![info exists top_layer]} {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

# PORT SLEW
# A port buffer that the placer drew toward its logic can drive a long wire to its pin, which the placement
# estimate underrated. Each one within 5% of the libraries' 320 ps slew limit on the extracted wires gets the
# next stronger buffer.
# The general repair_design also resizes many cells whose wires then go, and cost the bank 6 ps of setup.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $driver] != 1 || [get_property $driver slew_max] < 0.95 * 320} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  set steps {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f}
  if {![dict exists $steps [lindex [split $master _] 0]]} continue
  set stronger [dict get $steps [lindex [split $master _] 0]]
  puts "ECO [$bterm getName] at [format %.0f [get_property $driver slew_max]] ps, $master to $stronger"
  $inst swapMaster [[ord::get_db] findMaster [regsub {^[^_]+} $master $stronger]]
}

repair_timing -setup -setup_margin 3 -match_cell_footprint -skip_gate_cloning -skip_buffering -skip_pin_swap \
  -skip_buffer_removal -skip_size_down -skip_last_gasp
report_corners "after threshold swaps"
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 3 -skip_last_gasp
}
repair_timing -hold -hold_margin 5
detailed_placement

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so the router connects it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    set same_cell [expr {[regsub {_75t_\w+$} $master {}] eq [regsub {_75t_\w+$} [lindex $now 0] {}]}]
    if {$same_cell && [lrange $now 1 2] eq [list $x $y]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A resized cell's nets lose their wires in the resizer, threshold swaps included.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set touched [$net getName] $net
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
  # The router can stop on a pin of an untouched net that lost its access point (DRT-1231). That net loses its
  # wires as well, and the route starts again.
  set drc_report [file join $logs 9_eco_drc.rpt]
  set stage_log [file join $logs [file rootname [file tail $::env(STAGE_OUT)]].log]
  for {set attempt 0} {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {incr attempt} {
    set file [open $stage_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    # The database keeps the netlist's escapes in instance names, the log may not.
    set pin [lindex $pins end]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts "ECO [$net getName] on $pin loses its wires too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set markers 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  puts "DRC $markers markers after the ECO's detailed route"
  if {$markers > 0} {
    error "the ECO's detailed route left $markers markers"
  }
}
check_antennas

write_db $::env(STAGE_OUT)
