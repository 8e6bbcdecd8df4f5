set ::clock_tree_built 1
source flow/tcl/corners.tcl
source flow/tcl/markers.tcl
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
# Threshold swaps come first, made on the database itself before the router's incremental mode starts. A swap
# keeps the cell's footprint and pins, so every wire stays valid and no net is routed again. (The resizer's own
# swaps run inside the incremental global route, whose callback strips the nets of each swapped cell, and the
# grouper's incremental detailed route of those nets did not converge: see runs/runs.rst, R19.) Only what the
# swaps leave goes to the general repair, whose new, resized and moved cells are routed again.
if {![info exists top_layer]} {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The fastest threshold flavour of a cell with the same footprint, or nothing if it is already the fastest
proc fastest_twin {master} {
  if {![regexp {^(.*_75t_)(L|R|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
    return {}
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return {}
  }
  return $twin
}

proc swap_to {inst twin reason} {
  puts "ECO [$inst getName] [[$inst getMaster] getName] to [$twin getName] ($reason)"
  $inst swapMaster $twin
}

# PORT SLEW
# A port buffer that the placer drew toward its logic can drive a long wire to its pin, which the placement
# estimate underrated. Each one within 5% of the libraries' 320 ps slew limit on the extracted wires first takes
# its fastest threshold flavour. Where that leaves it within 2% of the limit (the extracted wires here gave the
# same slew as sign-off's on R16), it takes the next stronger buffer instead, which is routed again.
# The general repair_design also resizes many cells whose wires then go, and cost the bank 6 ps of setup.
set port_limit 320
set upsize {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $driver] != 1 || [get_property $driver slew_max] < 0.95 * $port_limit} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  set slew [get_property $driver slew_max]
  set twin [fastest_twin $master]
  if {$twin ne ""} {
    swap_to $inst $twin "[$bterm getName] at [format %.0f $slew] ps"
    set slew [get_property $driver slew_max]
    puts "ECO [$bterm getName] now at [format %.0f $slew] ps"
  }
  if {$slew >= 0.98 * $port_limit} {
    lappend upsize $bterm $inst
  }
}

# ROUTE MODE
# ECO_ROUTE=full routes every signal net again after the repair (DETAILED ROUTE below). Every wire then changes: in
# R45 six load pins that stood within 1% under the slew limit on the old wires came out 7 to 9 ps over it. A full
# route therefore takes load pins over 95% of the limit as slow.
set route_mode incremental
if {[info exists ::env(ECO_ROUTE)]} {
  set route_mode $::env(ECO_ROUTE)
}
set slow_limit [expr {$route_mode eq "full" ? 0.95 * $port_limit : $port_limit}]

# DRIVER SLEW
# The extracted wires can also put a load pin inside the block over the limit where the placement estimate kept it
# under. In R26 a scan flop of the bank drove nine loads at up to 326 ps at SS. The driver of every load pin over
# the limit takes its fastest threshold flavour, and what that leaves goes to the general repair.
set slow_drivers {}
# A partition's pins at the top have no limit of their own, so they are left to the top's SDC.
proc cell_pin {pin} {
  return [expr {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]}]
}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $slow_limit || ![cell_pin $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    dict set slow_drivers [get_full_name $driver] $driver
  }
}
dict for {name driver} $slow_drivers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set twin [fastest_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    swap_to $inst $twin "load slew over [format %.0f $slow_limit] ps"
  }
}
# A driver that its fastest flavour leaves over the limit grows by one size in the general repair below, since
# repair_design reads the global route's estimate there and saw nothing to mend (the R30 top, 325 ps at SS).
set slew_left 0
set slow_left {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[get_property $pin slew_max] > $slow_limit && [cell_pin $pin]} {
    incr slew_left
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set slow_left [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
}
puts "ECO [dict size $slow_drivers] drivers of slow load pins, $slew_left pins still over"

# SETUP BY THRESHOLD SWAPS
# The worst path's slowest stage that is not yet of the fastest flavour takes it, until the worst slack clears
# the margin, 3 ps unless the stage gives another. Clock tree cells are left alone, since they would move the
# tree's balance.
proc setup_swaps {margin limit} {
  set count 0
  while {$count < $limit} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $margin} {
      break
    }
    set slowest {}
    set slowest_delay -1
    set previous {}
    foreach point [get_property [lindex $ends 0] points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set twin [fastest_twin [[$inst getMaster] getName]]
        if {$twin ne "" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && $arrival - $previous > $slowest_delay} {
          set slowest [list $inst $twin]
          set slowest_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {![llength $slowest]} {
      break
    }
    swap_to {*}$slowest "worst path at [format %.2f [get_property [lindex $ends 0] slack]] ps"
    incr count
  }
  return $count
}
set hold_before [sta::worst_slack_cmd min]
set setup_margin 3
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "ECO [setup_swaps $setup_margin 200] threshold swaps for setup"
report_corners "after threshold swaps"

# HOLD BY THRESHOLD SWAPS
# Where hold misses, each pin short of the hold margin takes a slower flavour of a cell on its data path (the
# launching register included) where every path through that cell keeps the setup margin and no setup slack
# elsewhere drops under it. A swap keeps the wires; a hold buffer is placed and routed again. In R43 the routed
# grouper stood at -2.9 ps on one scan input and under 5 ps on 114 more, and the 115 buffers that repair_timing
# gave them sent 238 nets back to the router, whose detailed route then ran for hours without converging. What
# the swaps leave goes to the general repair below.
proc slower_twins {master} {
  set twins {}
  if {![regexp {^(.*_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return $twins
  }
  set order {SL L R}
  foreach slower [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set twin [[ord::get_db] findMaster ${stem}$slower]
    if {$twin ne "NULL"} {
      lappend twins $twin
    }
  }
  return $twins
}

proc hold_swaps {hold_margin setup_margin} {
  set count 0
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set tried {}
    while {[get_property $pin slack_min] < $hold_margin} {
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set done 0
      foreach point [lreverse [get_property $path points]] {
        set stage [get_property $point pin]
        if {[get_property $stage direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $stage]]
        set iterm [$inst findITerm [get_property $stage lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $tried [$inst getName]] >= 0} continue
        lappend tried [$inst getName]
        set master [$inst getMaster]
        set hold [get_property $pin slack_min]
        # worst_slack_cmd gives seconds, the pins' properties picoseconds.
        set floor [expr {min($setup_margin * 1e-12, [sta::worst_slack_cmd max])}]
        set kept $master
        foreach twin [slower_twins [$master getName]] {
          $inst swapMaster $twin
          if {[get_property $stage slack_max] < $setup_margin || [sta::worst_slack_cmd max] < $floor
              || [get_property $pin slack_min] <= $hold} {
            break
          }
          set kept $twin
        }
        $inst swapMaster $kept
        if {$kept ne $master} {
          puts "ECO [$inst getName] [$master getName] to [$kept getName] (hold at $name [format %.2f $hold] to\
            [format %.2f [get_property $pin slack_min]] ps)"
          incr count
          set done 1
          break
        }
      }
      if {!$done} {
        break
      }
    }
  }
  return $count
}
# They run only where hold misses, so a level that holds keeps its database as before.
if {[sta::worst_slack_cmd min] < 0} {
  puts "ECO [hold_swaps 5 $setup_margin] threshold swaps for hold"
  report_corners "after hold swaps"
}

# GENERAL REPAIR
# Needed when setup or hold still misses, when the swaps broke a hold path that held before, or for port buffers
# that must grow, and where a full route takes the port paths (below). Everything it changes is routed again below.
set port_share ""
if {[info exists ::env(PORT_SHARE)] && $route_mode eq "full"} {
  set port_share $::env(PORT_SHARE)
}
set general [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [llength $upsize]
  || $slew_left || ([sta::worst_slack_cmd min] < 5 && [sta::worst_slack_cmd min] < $hold_before)
  || $port_share ne ""}]

# ROUTER MARKERS
# A signal net in a marker that the route stage's last iteration left is routed again as well.
set marked {}
foreach name [lindex [router_markers [file join $logs 9_route_drc.rpt]] 1] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set marked $name $net
  }
}
puts "ECO [dict size $marked] nets in the route stage's markers"
set general [expr {$general || [dict size $marked]}]
if {$general} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set steps {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f SDFHx1 SDFHx2 SDFHx2 SDFHx3}
  foreach {bterm inst} $upsize {
    set master [[$inst getMaster] getName]
    set size [lindex [split $master _] 0]
    if {[dict exists $steps $size]} {
      set stronger [[ord::get_db] findMaster [regsub {^[^_]+} $master [dict get $steps $size]]]
      swap_to $inst $stronger "[$bterm getName] still near the limit"
    }
  }
  dict for {name inst} $slow_left {
    set master [[$inst getMaster] getName]
    set size [lindex [split $master _] 0]
    if {[dict exists $steps $size]} {
      set stronger [[ord::get_db] findMaster [regsub {^[^_]+} $master [dict get $steps $size]]]
      swap_to $inst $stronger "load slew still over [format %.0f $slow_limit] ps"
    }
  }
  if {$slew_left && $route_mode eq "full"} {
    repair_design -slew_margin 5
  } elseif {$slew_left} {
    repair_design
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 3 -skip_last_gasp
  }
  repair_timing -hold -hold_margin 5

  # HOLD THAT REPAIR LEAVES
  # repair_timing can leave a hold miss on a flop's pin (RSZ-0064): in R42 the grouper's first scan input of a
  # chain, driven straight from its scan_in port, stayed 17 ps short through every repair. Each endpoint still
  # short gets a kit hold cell in front of its pin, the smallest that brings its hold slack to 5 ps, and a larger
  # one only while its setup slack stays at 3 ps or more.
  set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0} {
      lappend short $name
    }
  }
  # The paths are read before any edit, since an edit invalidates them. Up to three cells go in front of a pin.
  set added 0
  foreach name [lsort -unique $short] {
    set pin [get_pins $name]
    for {set cells 0} {$cells < 3 && [get_property $pin slack_min] < 5} {incr cells} {
      insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $ladder 0]] 0] -load_pins $pin \
        -buffer_name eco_hold_${added}_ -net_name eco_hold_net_${added}_
      # The command appends a number to the name that it is given.
      set inst [$block findInst [get_full_name [get_cells eco_hold_${added}_*]]]
      incr added
      set held 1
      foreach cell [lrange $ladder 1 end] {
        if {[get_property $pin slack_min] >= 5} break
        set master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if {[get_property $pin slack_max] < 3} {
          $inst swapMaster $master
          set held 0
          break
        }
      }
      puts "ECO [$inst getName] [[$inst getMaster] getName] before $name, hold [format %.2f \
        [get_property $pin slack_min]] ps, setup [format %.2f [get_property $pin slack_max]] ps"
      if {!$held} break
    }
  }
  puts "ECO $added hold cells in front of pins that repair left short"

  # PORT PATHS
  # Last of the repairs, since it judges on the placement estimate (flow/tcl/port_paths.tcl), which then stays in
  # force: nothing before the full route reads timing, and the second round reads the new wires' extraction. (The
  # global route's estimate cannot be restored inside the incremental global route: EST-0005 in R46c's first run.)
  set port_nets {}
  if {$port_share ne ""} {
    source flow/tcl/port_paths.tcl
    set port_nets [port_paths $port_share]
  }

  # Cells that the repair left as they were are locked while the new and resized ones are legalized, so that the
  # router gets back only their nets. In R43 the free legalization moved enough neighbours to send 1,409 nets back,
  # and the router's first pass over them left 11,623 violations.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "ECO [llength $held] cells held in place"
}

if {$general} {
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
  set touched [dict merge $touched $marked $port_nets]
  puts "ECO [dict size $touched] nets to route again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [file join $logs 9_eco_congestion.rpt]

  # DETAILED ROUTE
  # ECO_ROUTE=full routes every signal net again from the guides. In R44 the final drop's grouper routed only its
  # changed nets for five iterations and stopped at 929 markers, most of them M1 and M2 spacing at the rails around
  # two pins that had lost their access points among the kept wires (DRT-1231); a route from the guides gave every
  # pin its access points in R43.
  set drc_report [file join $logs 9_eco_drc.rpt]
  if {$route_mode eq "full"} {
    set stripped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
    puts "ECO every signal net routed again: $stripped nets lose their wires"
    # The full route is the stage's one long step, about 2.5 hours at 8 threads on the final drop's grouper, and
    # nothing else runs beside it: ECO_ROUTE_THREADS, where a level gives it, sets its threads.
    if {[info exists ::env(ECO_ROUTE_THREADS)]} {
      set_thread_count $::env(ECO_ROUTE_THREADS)
    }
    detailed_route -output_drc $drc_report -verbose 1
  } elseif {[dict size $touched]} {
    # The router can stop on a pin of an untouched net that lost its access point (DRT-1231). That net loses its
    # wires as well, and the route starts again.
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
  }
  if {$route_mode eq "full" || [dict size $touched]} {
    lassign [router_markers $drc_report] markers
    puts "DRC $markers markers after the ECO's detailed route"
    if {$markers > 0} {
      error "the ECO's detailed route left $markers markers"
    }
  }

  # SECOND ROUND
  # A full route changes every wire, so the new wires are extracted (in a session of their own, since extraction
  # drops the router's patches from its session's database) and setup and hold are mended once more by threshold
  # swaps alone, which keep the wires.
  if {$route_mode eq "full"} {
    set routed [file rootname $::env(STAGE_OUT)]_routed.odb
    write_db $routed
    exec env LEVEL=$level STAGE_IN=$routed STAGE_OUT=$routed.spef openroad -exit -no_init -threads 8 \
      flow/tcl/extract.tcl > [file join $logs 9_eco_extract.log] 2>@1
    foreach corner {slow fast} {
      read_spef -corner $corner $routed.spef
    }
    report_corners "after the full route"
    puts "ECO [setup_swaps $setup_margin 200] threshold swaps for setup after the full route"
    if {[sta::worst_slack_cmd min] < 0} {
      puts "ECO [hold_swaps 5 $setup_margin] threshold swaps for hold after the full route"
    }
    report_corners "after the second round"
    set over 0
    foreach pin [get_pins -hierarchical -filter "direction == input"] {
      if {[get_property $pin slew_max] > $port_limit && [cell_pin $pin]} {
        puts "ECO [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps, over the slew limit"
        incr over
      }
    }
    puts "ECO $over load pins over the slew limit after the full route"
    file delete $routed $routed.spef
  }
} else {
  # Nothing was routed again: every signal net must still have its wires.
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      puts "ECO [$net getName] has no wires"
      incr bare
    }
  }
  if {$bare} {
    error "$bare nets lost their wires in the threshold swaps"
  }
  puts "ECO threshold swaps only; no net routed again"
}
check_antennas

write_db $::env(STAGE_OUT)
