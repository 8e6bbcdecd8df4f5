set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# The first few offenders, for a FAIL line
proc listed {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? {, ...} : {}}])"
}

proc finish {} {
  if {$::failures} {
    puts "TARGETS CHECK FAILED: $::failures"
    exit 1
  }
  puts "TARGETS CHECK PASSED"
  exit 0
}

# INPUTS
# LEVEL and STAGE_IN name the level and its database. SPEF defaults to the database's own next to it.
foreach name {LEVEL STAGE_IN} {
  if {![info exists ::env($name)]} {
    judge 0 "check cannot run: $name is not set"
    finish
  }
}
set level $::env(LEVEL)
set database $::env(STAGE_IN)
set parasitics [file rootname $database].spef
if {[info exists ::env(SPEF)]} {
  set parasitics $::env(SPEF)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set top [expr {$level eq "palisade"}]
puts "TARGETS $level $database"

foreach file [list $database flow/targets.tcl flow/$level/settings.tcl flow/sdc/${level}_func.sdc] {
  if {![file exists $file]} {
    judge 0 "check cannot run: $file is missing"
  }
}
if {$failures} finish

source flow/$level/settings.tcl
source flow/targets.tcl
foreach table {supply_top_layer clock_limits port_sides} {
  if {![dict exists [set $table] $level]} {
    judge 0 "check cannot run: flow/targets.tcl has no $table for $level"
  }
}
if {!$top && ![dict exists $utilization_range $level]} {
  judge 0 "check cannot run: flow/targets.tcl has no utilization_range for $level"
}
if {$failures} finish

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Box corners in um
proc corners {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc level_of {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Every wire and via of the net's routing and special wiring, as kind, lowest and highest routing level, box in um
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $box]
        } else {
          set routing [[$shape getTechLayer] getRoutingLevel]
          lappend shapes [list wire $routing $routing $box]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] [corners $box]]
      } else {
        set routing [[$box getTechLayer] getRoutingLevel]
        lappend shapes [list wire $routing $routing [corners $box]]
      }
    }
  }
  return $shapes
}

# SLVT SHARE
# Standard cells of this level only: fillers, decaps and tap cells (LEF classes CORE SPACER and CORE WELLTAP) are
# left out, and so are macros and partitions. A cell without a threshold suffix counts as not SLVT.
if {[catch {
  set flavours {L 0 R 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    if {![regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  if {!$cells} {
    error "no standard cell found"
  }
  set share [expr {double([dict get $flavours SL]) / $cells}]
  judge [expr {$share <= $slvt_share_limit}] [format "slvt %.1f%% of %d cells, limit %.0f%% (LVT %d, RVT %d, SLVT %d, other %d)" \
    [expr {100 * $share}] $cells [expr {100 * $slvt_share_limit}] \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]]
} message]} {
  judge 0 "slvt could not run: $message"
}

# UTILIZATION
# Standard cells, tap cells and macros over the core, without fillers
if {!$top} {
  if {[catch {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match FILLER* [$master getName]]} continue
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$area <= 0 || $core_area <= 0} {
      error "no cell or core area found"
    }
    set used [expr {$area / $core_area}]
    lassign [dict get $utilization_range $level] lowest highest
    judge [expr {$used >= $lowest && $used <= $highest}] [format "utilization %.1f%% (%.0f of %.0f um2), range %.1f%% to %.1f%%, start %.0f%%" \
      [expr {100 * $used}] $area $core_area [expr {100 * $lowest}] [expr {100 * $highest}] [expr {100 * $utilization}]]
  } message]} {
    judge 0 "utilization could not run: $message"
  }
}

# CHANNELS
# Two boxes face each other where their spans overlap and no third box stands in the gap between them.
proc blocked {region boxes skip} {
  dict for {name box} $boxes {
    if {$name ni $skip && [overlaps $region $box]} {
      return 1
    }
  }
  return 0
}

if {$top} {
  if {[catch {
    set boxes {}
    foreach name $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "partition $name not found"
      }
      dict set boxes $name [corners [$inst getBBox]]
    }
    set names [dict keys $boxes]
    set channels 0
    foreach first $names {
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$high > $low} {
          if {$ax1 <= $bx0} {
            set region [list $ax1 $low $bx0 $high]
          } else {
            set region [list $bx1 $low $ax0 $high]
          }
          set gap [expr {[lindex $region 2] - [lindex $region 0]}]
        } else {
          set low [expr {max($ax0, $bx0)}]
          set high [expr {min($ax1, $bx1)}]
          if {$high <= $low} continue
          if {$ay1 <= $by0} {
            set region [list $low $ay1 $high $by0]
          } else {
            set region [list $low $by1 $high $ay0]
          }
          set gap [expr {[lindex $region 3] - [lindex $region 1]}]
        }
        if {[blocked $region $boxes [list $first $second]]} continue
        judge [expr {$gap <= $channel_limit + 1e-6}] [format "channel %s to %s %.3f um, limit %.1f um" $first $second $gap $channel_limit]
        incr channels
      }
    }

    lassign [corners $die] dx0 dy0 dx1 dy1
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      foreach side {west east south north} region [list \
          [list $dx0 $y0 $x0 $y1] [list $x1 $y0 $dx1 $y1] [list $x0 $dy0 $x1 $y0] [list $x0 $y1 $x1 $dy1]] {
        if {[blocked $region $boxes [list $name]]} continue
        lassign $region rx0 ry0 rx1 ry1
        set gap [expr {$side in {west east} ? $rx1 - $rx0 : $ry1 - $ry0}]
        if {"$name $side" in [lmap {open_name open_side} $open_sides {string cat "$open_name $open_side"}]} {
          puts [format "open region %s %s %.3f um" $name $side $gap]
          continue
        }
        judge [expr {$gap <= $channel_limit + 1e-6}] [format "edge %s %s %.3f um, limit %.1f um" $name $side $gap $channel_limit]
        incr channels
      }
    }
    if {!$channels} {
      error "no channel found"
    }
  } message]} {
    judge 0 "channels could not run: $message"
  }
}

# KEEP-OUT
# Any instance, and any wire or via with metal below the lowest free layer, is counted where it overlaps the box.
if {$top} {
  if {[catch {
    set lowest [level_of $keepout_lowest_layer]
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlaps [corners [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
      }
    }
    judge [expr {![llength $intruders]}] "keep-out instances [llength $intruders], limit 0[listed $intruders]"

    set shapes 0
    set nets {}
    foreach net [$block getNets] {
      foreach shape [net_shapes $net] {
        lassign $shape kind bottom upper box
        if {$bottom < $lowest && [overlaps $box $keepout]} {
          incr shapes
          dict set nets [$net getName] 1
        }
      }
    }
    judge [expr {!$shapes}] "keep-out wires and vias below $keepout_lowest_layer: $shapes, limit 0[listed [dict keys $nets]]"
  } message]} {
    judge 0 "keep-out could not run: $message"
  }
}

# PIN SIDES
proc span {names axis} {
  set low {}
  set high {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name not found"
    }
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend low [expr {$axis eq "x" ? $x0 : $y0}]
    lappend high [expr {$axis eq "x" ? $x1 : $y1}]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

if {[catch {
  set rules [dict get $port_sides $level]
  lassign [corners $die] dx0 dy0 dx1 dy1
  set checked {}
  set wrong {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {pattern side where} $rules {
      if {[string match $pattern $name]} {
        set rule $pattern
        break
      }
    }
    if {$rule eq ""} {
      lappend unmatched $name
      continue
    }
    dict lappend checked $rule $name
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      dict lappend wrong $rule "$name (no shape)"
      continue
    }
    foreach bpin $bpins {
      lassign [corners [$bpin getBBox]] x0 y0 x1 y1
      set found inside
      if {$x0 <= $dx0} {
        set found west
      } elseif {$x1 >= $dx1} {
        set found east
      } elseif {$y0 <= $dy0} {
        set found south
      } elseif {$y1 >= $dy1} {
        set found north
      }
      set placed [expr {$found eq $side}]
      if {$placed && $where eq "lower"} {
        set placed [expr {$y1 <= ($dy0 + $dy1) / 2}]
      } elseif {$placed && [lindex $where 0] eq "over"} {
        set axis [expr {$side in {north south} ? "x" : "y"}]
        lassign [span [lrange $where 1 end] $axis] low high
        set placed [expr {$axis eq "x" ? $x0 >= $low && $x1 <= $high : $y0 >= $low && $y1 <= $high}]
      }
      if {!$placed} {
        dict lappend wrong $rule "$name ($found [format "%.3f %.3f" $x0 $y0])"
      }
    }
  }
  foreach {pattern side where} $rules {
    set count [expr {[dict exists $checked $pattern] ? [llength [dict get $checked $pattern]] : 0}]
    set misplaced [expr {[dict exists $wrong $pattern] ? [dict get $wrong $pattern] : {}}]
    set text "pins $pattern $side[expr {$where eq {} ? {} : " $where"}]"
    if {!$count} {
      judge 0 "$text: no port matches"
    } else {
      judge [expr {![llength $misplaced]}] "$text: [llength $misplaced] of $count elsewhere, limit 0[listed $misplaced]"
    }
  }
  judge [expr {![llength $unmatched]}] "pins without a side rule: [llength $unmatched], limit 0[listed $unmatched]"
} message]} {
  judge 0 "pin sides could not run: $message"
}

# SUPPLY LAYERS
# Supply pins, wires and vias up to the level's top supply layer. At the top that is M9, so nothing reaches the
# kit's Pad layer.
if {[catch {
  set limit_name [dict get $supply_top_layer $level]
  set limit [level_of $limit_name]
  set pins 0
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          lappend high_pins "[$bterm getName] [$layer getName]"
        }
      }
    }
  }
  if {!$pins} {
    error "no supply pin found"
  }
  judge [expr {![llength $high_pins]}] "supply pins above $limit_name: [llength $high_pins] of $pins, limit 0[listed $high_pins]"

  set shapes 0
  set high_shapes {}
  set top_level 0
  foreach net [$block getNets] {
    if {!([$net isSpecial] || [$net getSigType] in {POWER GROUND})} continue
    foreach shape [net_shapes $net] {
      lassign $shape kind bottom upper box
      incr shapes
      set top_level [expr {max($top_level, $upper)}]
      if {$upper > $limit} {
        dict incr high_shapes "[$net getName] $kind to [[$tech findRoutingLayer $upper] getName]"
      }
    }
  }
  if {!$shapes} {
    error "no supply wire found"
  }
  judge [expr {![dict size $high_shapes]}] "supply wiring up to [[$tech findRoutingLayer $top_level] getName] in $shapes shapes,\
    limit $limit_name[listed [lmap {what count} $high_shapes {string cat "$count $what"}]]"
} message]} {
  judge 0 "supply layers could not run: $message"
}

# CLOCK TREE
# Rising clock arrivals at every edge-triggered register clock pin, flops and macros, from the late analysis at the
# slow corner with propagated clocks and the level's parasitics. Both ends then carry the same derate, so the spread
# is that of the tree.
if {[catch {
  if {![file exists $parasitics]} {
    error "$parasitics is missing"
  }
  set kit /opt/orfs/flow/platforms/asap7
  source $kit/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] {
      read_liberty $file
    }
  }
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  if {$top} {
    foreach partition {grouper match_bank} {
      if {![file exists $views/${partition}_slow.lib]} {
        error "$views/${partition}_slow.lib is missing"
      }
      read_liberty $views/${partition}_slow.lib
    }
  }
  read_sdc flow/sdc/${level}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics

  # Drivers left without parasitics must stay off the clock network.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set clock_drivers {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$name in $sources || ($pin ne "" && [llength [get_property $pin clocks]])} {
      lappend clock_drivers $name
    }
  }
  judge [expr {![llength $clock_drivers]}] "clock drivers without parasitics: [llength $clock_drivers], limit 0[listed $clock_drivers]"

  # A macro pin with setup checks only, such as a register file's write clock, is not among all_registers.
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set blocks [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }

  # At the top a partition's clock pin stands for its registers, which its model places between its minimum and
  # maximum clock tree path behind the pin.
  set tree {}
  if {$top} {
    foreach partition $blocks {
      set model [open $views/${partition}_slow.lib]
      set wanted ""
      foreach line [split [read $model] "\n"] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_pin]} {
          set wanted ""
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> bound]} {
          set wanted $bound
        } elseif {$wanted ne "" && [regexp {values\s*\(\s*"([-+0-9.eE]+)"} $line -> value]} {
          dict set tree $partition/$lib_pin $wanted $value
          set wanted ""
        }
      }
      close $model
    }
  }

  set arrivals {}
  set early_arrivals {}
  set unclocked {}
  dict for {name pin} $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late $arrival
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if {$top && [lindex [split $key /] 0] in $blocks} {
      if {![dict exists $tree $key min] || ![dict exists $tree $key max]} {
        error "no clock tree path for $key in $views"
      }
      set early [expr {$early + [dict get $tree $key min]}]
      set late [expr {$late + [dict get $tree $key max]}]
      lappend arrivals [list [expr {$arrival + [dict get $tree $key min]}] "$name and its shortest tree path"]
      lappend arrivals [list $late "$name and its longest tree path"]
    } else {
      lappend arrivals [list $late $name]
    }
    lappend early_arrivals $early
  }
  if {![llength $arrivals]} {
    error "no register clock pin has a clock arrival"
  }
  judge [expr {![llength $unclocked]}] "register clock pins without a clock: [llength $unclocked], limit 0[listed $unclocked]"
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set limits [dict get $clock_limits $level]
  puts [format "clock arrival %.1f ps at %s, %.1f ps at %s, %d pins" $earliest $earliest_pin $latest $latest_pin \
    [expr {[dict size $clock_pins] - [llength $unclocked]}]]
  judge [expr {$skew <= [dict get $limits skew]}] [format "clock skew %.1f ps, limit %.0f ps" $skew [dict get $limits skew]]
  judge [expr {$latest <= [dict get $limits insertion]}] [format "clock insertion %.1f ps, limit %.0f ps" $latest [dict get $limits insertion]]
  puts [format "clock spread from the early arrival %.1f ps to the late %.1f ps, %.1f ps" \
    [tcl::mathfunc::min {*}$early_arrivals] $latest [expr {$latest - [tcl::mathfunc::min {*}$early_arrivals]}]]
} message]} {
  judge 0 "clock tree could not run: $message"
}

finish
