source flow/tcl/corners.tcl
set block [ord::get_db_block]

# NORTH BAND
# The band's fence has done its work in global placement. The tree's and repair's buffers would otherwise have to
# join its group before each legalization, which moves cells only locally anyway.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREE
# The partitions are sinks of the tree with the insertion delay that their views give as the clock pin's clock tree
# path, so the tree builder balances their registers against the top's own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk

# BALANCE AT THE PARTITIONS
# Late arrival at each partition's registers (its clock pin plus the mean of its view's clock tree paths) against the
# mean late arrival at the top's registers, at the slow corner
proc late_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
}

proc view_insertion {master} {
  set file [open [file join build views ${master}_slow.lib]]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          $text -> value]} {
      error "no ${kind}_clock_tree_path on the clock pin of the $master view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc report_balance {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    lappend arrivals [late_arrival [get_full_name $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "BALANCE top registers %d, late arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set pin_arrival [late_arrival [$inst getName]/clk]
    set inside [view_insertion $master]
    puts [format "BALANCE %s pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
      [$inst getName] $pin_arrival $inside [expr {$pin_arrival + $inside}] [expr {$pin_arrival + $inside - $mean}]]
  }
}
report_balance

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the top registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [file join flow $level flow.sdc]
estimate_parasitics -placement
report_corners "before repair"

# REPAIR
# Hold keeps the partitions' margin for flat timing.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
repair_timing -setup -setup_margin 5 -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_balance
report_corners final

write_db $::env(STAGE_OUT)
