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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]

# CLOCK MULTIPLEXER
# The multiplexer stands where the channel east of the grouper meets the channel between the bank rows. The feeds to
# the five partitions divide there, and the grouper, whose own tree is deepest, is nearest. In R24 the placer had
# put it in the middle of the bank channel, and the grouper's feed ran 145 um back west, 226 ps from the port. The
# tree builder moves its root's driver to the centre of the sinks, so the multiplexer stays FIRM until the tree is
# built.
set mux [driver_of [[[$block findInst u_grouper] findITerm clk] getNet]]
while {[string match BUF* [[$mux getMaster] getName]]} {
  set mux [driver_of [[$mux findITerm A] getNet]]
}
set grouper_box [[$block findInst u_grouper] getBBox]
set bank_west {}
set bank_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_bank"} continue
  lappend bank_west [[$inst getBBox] xMin]
  lappend bank_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set bank_rows [lsort -integer -index 0 $bank_rows]
set south_top [tcl::mathfunc::max {*}[lmap row [lrange $bank_rows 0 1] {lindex $row 1}]]
set north_bottom [tcl::mathfunc::min {*}[lmap row [lrange $bank_rows 2 3] {lindex $row 0}]]
set mux_x [expr {([$grouper_box xMax] + [tcl::mathfunc::min {*}$bank_west]) / 2}]
set mux_y [expr {($south_top + $north_bottom) / 2}]
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus FIRM
detailed_placement
puts "CTS clock multiplexer [$mux getName] at [format {%.1f %.1f} [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] um"

# CLOCK TREE
# The partitions are sinks of the tree with the insertion delay that their views give as the clock pin's clock tree
# path. The tree builder puts them all on one macro tree, so each is balanced on its own afterwards.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
$mux setPlacementStatus PLACED
detailed_placement

# BRANCH BUFFERS AT THEIR LOADS
# The tree builder stands each branch buffer of the register tree at the tap of its quadrant, but the top's
# registers lie in a band and a column. A branch whose leaves sit far from its tap ran its wire out and back, and
# put 110 ps between the top's registers. Each branch buffer moves to the centre of its loads, lowest level first.
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_\d+_clk_root_regs$} [$inst getName] -> depth]} {
    lappend branches [list $depth $inst]
  }
}
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  set inst [lindex $branch 1]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement
estimate_parasitics -placement

# REGISTER NETS
# The tree builder leaves the top's register nets far apart: those behind the repeaters toward the configuration
# registers at the grouper's north-east corner arrive late, and a net that it hung on a branch arrives early. Each
# round measures every register net's latest arrival against the first round's median. A late net's head, the cell
# below the branch buffer on the way from the root, takes its clock one tree level higher, about 20 ps at SS; a head
# that serves several late nets moves once a round. In R28 one repeater served four late nets and climbed four
# levels to the root, which put u_retire_seq.labels[90] 129 ps ahead of the latest register, the top's skew miss.
# An early net's registers get a buffer of their own at their centre. The bounds are 15 ps from the median, and
# four rounds at most.
#
# The rounds end once every register net lies within 30 ps, the width of the bounds, and a head that has moved up
# whole does not move whole again. On the final drop's placement the first two rounds brought the nets to 479.4 to
# 509.2 ps, 0.2 ps over the upper bound; the next two moved the same twelve leaf heads up a second level, where
# each level cost about 60 ps behind long branch wires, and ended at 432.9 to 521.5 ps. The registers that the ray
# unit's hit ports feed then took their clock 85 ps ahead of the register that the port budgets count from, and
# setup at their inputs missed by 23.7 ps after the tree.
#
# The rounds read global routes. On the R28 placement, nets balanced to 27 ps under M7's estimate spread over 58 ps
# at global route, and the platform's estimate put the long repeater nets 100 ps late, where global route put them
# 35 ps late.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing

proc register_nets {} {
  set nets {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend nets [[$iterm getNet] getName] $pin
    }
  }
  set arrivals {}
  dict for {name pins} $nets {
    dict set arrivals $name [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  }
  set sorted [lsort -real [dict values $arrivals]]
  puts [format "CTS register nets %d, arrival %.1f to %.1f ps" [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  return [list $nets $arrivals [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# The head of a register net and the input pins on the head's output net that lead to the net's registers, or NULL
# where the net already hangs on the register tree's root
proc register_head {name} {
  set net [$::block findNet $name]
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend below $iterm
    }
  }
  set head [driver_of $net]
  while {$head ne "NULL" && [$head findITerm A] ne "NULL"} {
    set upper [driver_of [[$head findITerm A] getNet]]
    if {$upper eq "NULL"} break
    if {[regexp {^clkbuf_(\d+_\d+_\d+|0)_clk_root_regs$} [$upper getName]]} {
      return [list $head $below]
    }
    set below [list [$head findITerm A]]
    set head $upper
  }
  return NULL
}

# A buffer of their own at the registers' centre
proc buffer_registers {pins} {
  global index dbu
  set locations [lmap pin $pins {[[sta::sta_to_db_pin $pin] getInst] getLocation}]
  set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $locations]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $locations]) / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_register_$index -net_name clknet_register_$index
  incr index
}

lassign [register_nets] nets arrivals target
set index 0
set moved {}
for {set round 0} {$round < 4} {incr round} {
  set sorted [lsort -real [dict values $arrivals]]
  if {[lindex $sorted end] - [lindex $sorted 0] <= 30} break
  set heads {}
  set below_heads {}
  set early {}
  dict for {name arrival} $arrivals {
    if {$arrival > $target + 15} {
      set found [register_head $name]
      if {$found ne "NULL"} {
        lassign $found head below
        dict set heads [$head getName] $head
        dict lappend below_heads [$head getName] {*}$below
      }
    } elseif {$arrival < $target - 15} {
      lappend early $name
    }
  }
  if {![dict size $heads] && ![llength $early]} break
  global_route -start_incremental
  # A head that also serves nets on time keeps them, and a copy of it one level higher takes the late ones.
  dict for {head_name head} $heads {
    # Loads are taken in the order of their database ids, since a handle's text follows memory addresses.
    set unique {}
    foreach iterm [dict get $below_heads $head_name] {
      dict set unique [$iterm getId] $iterm
    }
    set below [lmap id [lsort -integer [dict keys $unique]] {dict get $unique $id}]
    set branch [driver_of [[$head findITerm A] getNet]]
    set upper [[$branch findITerm A] getNet]
    set loads [lmap iterm [[[$head findITerm Y] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $below] == [llength $loads] && [dict exists $moved $head_name]} {
      puts "CTS round $round: $head_name has moved up once and stays"
    } elseif {[llength $below] == [llength $loads]} {
      puts "CTS round $round: $head_name moves up from [$branch getName] to [$upper getName]"
      dict set moved $head_name 1
      [$head findITerm A] disconnect
      [$head findITerm A] connect $upper
    } else {
      set copy [odb::dbInst_create $block [$head getMaster] clkbuf_late_$index]
      set net [odb::dbNet_create $block clknet_late_$index]
      $net setSigType CLOCK
      [$copy findITerm A] connect $upper
      [$copy findITerm Y] connect $net
      foreach iterm $below {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[$head getLocation]
      $copy setPlacementStatus PLACED
      puts "CTS round $round: [llength $below] of [llength $loads] loads of $head_name move to a copy on [$upper getName]"
      incr index
    }
  }
  estimate_parasitics -placement
  foreach name $early {
    set pins [dict get $nets $name]
    puts [format "CTS round %d: %s at %.1f ps, %d registers get a buffer" $round $name [dict get $arrivals $name] \
      [llength $pins]]
    buffer_registers $pins
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [register_nets] nets arrivals
}

# UNLOADED CLOCK BUFFERS
# A round that moves every load of a branch buffer up a level leaves that buffer driving nothing: in the final
# drop's R47 tree, clkbuf_3_3_0_clk_root_regs, whose net then got no wire and no parasitics. Such buffers and their
# nets go, repeated while a removal leaves another buffer without loads.
proc remove_unloaded_clock_buffers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      puts "CTS [$inst getName] drives nothing and goes with its net [$net getName]"
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
remove_unloaded_clock_buffers

# CLOCK SLEW AT THE REGISTERS
# A register that the tree builder left on a repeater's long net saw 119.9 ps of clock slew at TT in R28 (limit
# 60). Registers whose clock slew at SS exceeds 45 ps get a buffer at their centre.
proc slow_registers {} {
  set slow {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > 45} {
      dict lappend slow [[$iterm getNet] getName] $pin
    }
  }
  return $slow
}
global_route -start_incremental
dict for {name pins} [slow_registers] {
  puts [format "CTS %s: %d registers over 45 ps of clock slew get a buffer" $name [llength $pins]]
  buffer_registers $pins
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [register_nets] nets arrivals
set slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
puts [format "CTS register clock slew at SS up to %.1f ps at %s" {*}[lindex [lsort -real -decreasing -index 0 $slews] 0]]

# BALANCE AT GLOBAL ROUTE
# The root, the partitions' feeds and the top's registers are balanced on global routes, like the register nets
# above. On the R28 placement, the estimate at M7's figures, which served the partitions' feeds since R21, put two
# banks' registers 13 ps ahead of the top's, where global route put them 26 ps ahead. The bounds are 10 ps.
proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# insert_buffer takes only the placement estimate.
proc insert_clock_buffer {args} {
  estimate_parasitics -placement
  insert_buffer {*}$args
}
global_route -start_incremental

# CLOCK ROOT
# The clock multiplexer comes out of synthesis at the smallest drive and a slow threshold, which took 110 ps at SS.
# It takes the x2 drive of the fastest flavour. The net behind it is the root of both trees.
set root_net [[[$block findInst u_grouper] findITerm clk] getNet]
while 1 {
  set driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} break
  set root_net [[$driver_inst findITerm A] getNet]
}
set mux_master [[$driver_inst getMaster] getName]
set stronger [[ord::get_db] findMaster [regsub {_75t_\w+$} [regsub {x1_} $mux_master {x2_}] _75t_SL]]
if {$stronger ne "NULL" && $stronger ne [$driver_inst getMaster]} {
  $driver_inst swapMaster $stronger
}
puts "CTS root net [$root_net getName] behind [$driver_inst getName] ([[$driver_inst getMaster] getName])"

# The multiplexer's scan clock input came from a gate near the south edge, about 100 um away, and reached 323 ps of
# slew at SS in R21. The clock port stands 100 um south of the multiplexer, and its wire took 50 ps with 92 ps of
# slew behind the port's driver. An input whose driver is a port, or a cell other than a buffer, and stands over
# 50 um away gets a BUFx12 beside that driver.
reroute
lassign [$driver_inst getLocation] mux_x mux_y
foreach iterm [$driver_inst getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set source [driver_of [$iterm getNet]]
  if {$source ne "NULL"} {
    if {[string match BUF* [[$source getMaster] getName]]} continue
    lassign [$source getLocation] x y
    set source_name [$source getName]
  } elseif {[llength [[$iterm getNet] getBTerms]]} {
    set port [lindex [[$iterm getNet] getBTerms] 0]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source_name "port [$port getName]"
  } else {
    continue
  }
  if {abs($x - $mux_x) + abs($y - $mux_y) < 50 * $dbu} continue
  set pin [[$iterm getMTerm] getName]
  puts "CTS [$driver_inst getName]/$pin gets a buffer beside $source_name"
  insert_clock_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins [$driver_inst getName]/$pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_mux_$pin \
    -net_name clknet_mux_$pin
}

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
# Each partition's clock pin is driven by a buffer beside it, so that the pin sees the sharp edge that its view
# assumes. In R22 the long wire behind the last buffer gave the banks' pins up to 140 ps of slew, and flat timing
# read 24 ps less slack there than the views did.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  insert_clock_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_pin_$name \
    -net_name clknet_pin_$name
}
reroute

# Each partition's registers should see the top registers' mean arrival. A partition that arrives late, since its
# own tree is deep, takes its clock from the root through a buffer of its own. One that arrives early gets buffers
# in front of its clock pin, each about 20 ps at SS.
#
# In the final drop that buffer drives the partition's clock pin itself, in place of the pin's own buffer. The final
# drop's grouper has 231.6 ps of tree inside (the base's 201.0), so the top's balance point, which follows the latest
# partition, rose to 428.7 ps at the tree stage (the base's 393.6), and the latest register arrival at sign-off's
# extraction to 420.9 ps, over the specification's 400 ps. The grouper is the late partition, and its feed ran
# through two buffers in series, 30.8 ps and 23.7 ps at SS, with a short wire between them (6.0 ps). The feed's own
# buffer drives the same 7.1 fF without the pin's buffer, so its edge at the pin stays sharp. The base revision keeps
# the tree with which it was signed off.
#
# The base's tree also holds a fault that the final drop mends. After a late partition took its own feed, timing
# was not brought up to date before its pin's arrival was read, so rise_arrival returned nothing and the comparison
# below took the empty string as text, as less than the target: the partition, the grouper in both revisions, took
# one delay buffer (21.1 ps at SS in R47) that its arrival did not ask for, and the top's balance point rose with
# it. The final drop updates timing first and stops where a pin has no arrival.
set direct_feed [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "split"}]
set mean [top_mean]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set target [expr {$mean - [view_insertion [[$inst getMaster] getName]]}]
  if {[rise_arrival $name/clk] > $target + 10} {
    set pin_buffer [driver_of [[$inst findITerm clk] getNet]]
    set clock_pin [$pin_buffer findITerm A]
    if {$direct_feed} {
      set net [[$pin_buffer findITerm Y] getNet]
      foreach iterm [$pin_buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $pin_buffer
      puts "CTS $name takes its clock from the root through one buffer"
    } else {
      $clock_pin disconnect
      set net [odb::dbNet_create $block clknet_partition_$name]
      $net setSigType CLOCK
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    if {!$direct_feed} {
      $clock_pin connect $net
    }
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    if {$direct_feed} {
      remove_unloaded_clock_buffers
    }
    reroute
  }
  if {$direct_feed} {
    sta::worst_slack_cmd max
    set arrival [rise_arrival $name/clk]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at $name/clk"
    }
    puts [format "BALANCE %s pin %.1f ps against a target of %.1f ps" $name $arrival $target]
  }
  for {set count 0} {$count < 8 && [rise_arrival $name/clk] < $target - 10} {incr count} {
    # Each buffer stands beside the pin's driver, so the long wire stays behind the last buffer.
    set net [[$inst findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
    insert_clock_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $name/clk] -location $location \
      -buffer_name clkbuf_delay_${name}_$count -net_name clknet_delay_${name}_$count
    reroute
    sta::worst_slack_cmd max
  }
}

# A partition still late after that moves the top's own tree: buffers go in front of the register tree's head, the
# cell that the root drives toward the top's registers, and the early partitions then get buffers again.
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
    insert_clock_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins [$head getName]/A] -location $location \
      -buffer_name clkbuf_top_delay_$count -net_name clknet_top_delay_$count
  }
  reroute
  puts "CTS $steps buffers ahead of [$head getName] for a partition [format %.1f $latest] ps late"
  set mean [top_mean]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set target [expr {$mean - [view_insertion [[$inst getMaster] getName]]}]
    for {set count 8} {$count < 16 && [rise_arrival $name/clk] < $target - 10} {incr count} {
      set net [[$inst findITerm clk] getNet]
      set location [lmap value [[driver_of $net] getLocation] {expr {double($value) / $dbu}}]
      insert_clock_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $name/clk] -location $location \
        -buffer_name clkbuf_delay_${name}_$count -net_name clknet_delay_${name}_$count
      reroute
      sta::worst_slack_cmd max
    }
  }
}
report_balance

# REPAIR
# Repair goes back to the platform's estimate.
global_route -end_incremental
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
source flow/tcl/post_tree.tcl
report_balance

write_db $::env(STAGE_OUT)
