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
# path. The tree builder puts them all on one macro tree, so each is balanced on its own afterwards.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# CLOCK ROOT
# The clock multiplexer comes out of synthesis at the smallest drive. The net behind it is the root of both trees.
set dbu [$block getDbUnitsPerMicron]
set root_net [[[$block findInst u_grouper] findITerm clk] getNet]
while 1 {
  set driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} break
  set root_net [[$driver_inst findITerm A] getNet]
}
set mux_master [[$driver_inst getMaster] getName]
set stronger [[ord::get_db] findMaster [regsub {x1_} $mux_master {x2_}]]
if {$stronger ne "NULL" && $stronger ne [$driver_inst getMaster]} {
  $driver_inst swapMaster $stronger
}
puts "CTS root net [$root_net getName] behind [$driver_inst getName] ([[$driver_inst getMaster] getName])"

# Late clock arrival of a rising edge at a pin at the slow corner, in ps
proc rise_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {slow \^max clk \^} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc view_insertion {master} {
  set file [open [file join build views ${master}_slow.lib]]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path on the clock pin of the $master view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc top_mean {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [rise_arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "BALANCE top registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
  return $mean
}

proc report_balance {} {
  set mean [top_mean]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_arrival [rise_arrival [$inst getName]/clk]
    set inside [view_insertion [[$inst getMaster] getName]]
    puts [format "BALANCE %s pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
      [$inst getName] $pin_arrival $inside [expr {$pin_arrival + $inside}] [expr {$pin_arrival + $inside - $mean}]]
  }
}

# PARTITIONS ON THE TREE
# Each partition's registers should see the top registers' mean arrival. A partition that arrives late, since its
# own tree is deep, takes its clock from the root through a buffer of its own. One that arrives early gets buffers
# in front of its clock pin, each about 25 ps at SS.
estimate_parasitics -placement
set mean [top_mean]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set target [expr {$mean - [view_insertion [[$inst getMaster] getName]]}]
  if {[rise_arrival $name/clk] > $target + 12} {
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    set net [odb::dbNet_create $block clknet_partition_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
  }
  for {set count 0} {$count < 8 && [rise_arrival $name/clk] < $target - 12} {incr count} {
    # Each buffer stands beside the pin's driver, so the long wire stays behind the last buffer.
    set net [[$inst findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] -location $location \
      -buffer_name clkbuf_delay_${name}_$count -net_name clknet_delay_${name}_$count
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

# A partition still late after that moves the top's own tree: buffers go in front of the register tree's head, the
# cell that the root drives toward the top's registers, and the early partitions then get buffers again.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set latest 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set late [expr {[rise_arrival [$inst getName]/clk] + [view_insertion [[$inst getMaster] getName]] - $mean}]
  set latest [expr {max($latest, $late)}]
}
set steps [expr {int(round($latest / 25.0))}]
if {$steps > 0} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set register [sta::sta_to_db_pin $pin]
    if {![[[$register getInst] getMaster] isBlock]} break
  }
  set head [driver_of [$register getNet]]
  while {[[$head findITerm A] getNet] ne $root_net} {
    set head [driver_of [[$head findITerm A] getNet]]
  }
  set location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]
  for {set count 0} {$count < $steps} {incr count} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$head getName]/A] -location $location \
      -buffer_name clkbuf_top_delay_$count -net_name clknet_top_delay_$count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "CTS $steps buffers ahead of [$head getName] for a partition [format %.1f $latest] ps late"
  set mean [top_mean]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set target [expr {$mean - [view_insertion [[$inst getMaster] getName]]}]
    for {set count 8} {$count < 16 && [rise_arrival $name/clk] < $target - 12} {incr count} {
      set net [[$inst findITerm clk] getNet]
      set location [lmap value [[driver_of $net] getLocation] {expr {double($value) / $dbu}}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] -location $location \
        -buffer_name clkbuf_delay_${name}_$count -net_name clknet_delay_${name}_$count
      detailed_placement
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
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
