set level $::env(LEVEL)
source [file join flow $level settings.tcl]
if {![info exists macro_orients]} {
  set macro_orients {}
}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# The next scan input on a net, or the scan output that it reaches, through buffers and inverters that repair added
proc follow {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm ""]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list NULL [$bterm getName]]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [follow [$output getNet] [expr {$depth + 1}]]
            if {[lindex $found 0] ne "NULL" || [lindex $found 1] ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return [list NULL ""]
}

if {[catch {
  read_db $::env(STAGE_IN)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]

  # UTILIZATION
  set area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set used [expr {$area / ($core_width * $core_height)}]
  puts [format "utilization %.3f (start %.2f)" $used $utilization]
  if {$used < $utilization - 0.005 || $used > $utilization + 0.20} {
    fail "utilization [format %.3f $used] outside [format %.2f $utilization] to [format %.2f [expr {$utilization + 0.20}]]"
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }

  # OUTLINE
  set ratio [expr {$core_height / $core_width}]
  puts [format "core %.3f x %.3f um, aspect %.3f (target %.2f)" $core_width $core_height $ratio $aspect]
  if {abs($ratio - $aspect) > 0.02 * $aspect} {
    fail "aspect [format %.3f $ratio] is not $aspect"
  }

  # PIN SIDES AND LAYERS
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      fail "pin $name has no shape"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M6"} {
            fail "supply pin $name on $layer, not M6"
          }
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > 6} {
          fail "pin $name on $layer, above M6"
        }
        set side ""
        if {[$box xMin] <= [$die xMin]} {
          set side west
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
        } elseif {[$box yMax] >= [$die yMax]} {
          set side north
        }
        set wanted ""
        foreach {pattern pattern_side} $pin_sides {
          if {[string match $pattern $name]} {
            set wanted $pattern_side
            break
          }
        }
        if {$wanted eq ""} {
          fail "pin $name has no side in the settings"
        } elseif {$side ne $wanted} {
          fail "pin $name on the [expr {$side eq {} ? {inside} : $side}] side, not $wanted"
        }
        incr pins
      }
    }
  }
  puts "pins checked $pins"

  # SUPPLY WIRES
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
          fail "supply wire of [$net getName] on [$layer getName], above M6"
        }
      }
    }
  }

  # MACROS
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set wanted [expr {[dict exists $macro_orients [$master getName]] ? [dict get $macro_orients [$master getName]] : ""}]
    if {[$inst getOrient] ne $wanted} {
      fail "macro $name is [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      fail "macro $name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    # Flush means on the core edge in x, or within one 2.16 um macro grid step of it in y.
    # Macros stand on that grid to keep their M4 pins on track, and the rows left above them still run the core's width.
    set macro_step [expr {round(2.16 * $dbu)}]
    if {[$box xMin] != [$core xMin] && [$core yMax] - [$box yMax] >= $macro_step && [$box yMin] - [$core yMin] >= $macro_step} {
      fail "macro $name is not flush with a core edge"
    }
    foreach other $macro_boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend macro_boxes [list $name $box]
    puts "macro $name [$master getName] [$inst getOrient] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
  }
  if {[llength $macro_boxes] != [llength [dict keys $macro_orients]] && [llength $macro_boxes] < [llength [dict keys $macro_orients]]} {
    fail "expected macros of [dict keys $macro_orients], found [llength $macro_boxes]"
  }

  # ROWS
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 12 * $dbu} {
      fail "row [$row getName] is [expr {double([$box dx]) / $dbu}] um long"
    }
  }

  # SCAN CHAINS
  set chained {}
  set lengths {}
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {[llength $ports] != $scan_chains} {
    fail "[llength $ports] scan inputs, settings say $scan_chains chains"
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set reached ""
    while {$net ne "NULL"} {
      lassign [follow $net] si out
      if {$si eq "NULL"} {
        set reached $out
        break
      }
      set inst [$si getInst]
      if {[dict exists $chained [$inst getName]]} {
        fail "scan loop at [$inst getName]"
        break
      }
      dict set chained [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$reached eq ""} {
      fail "chain from $port reaches no scan output"
    }
    puts "chain $port -> $reached, $length flops"
    lappend lengths $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr flops
      if {![dict exists $chained [$inst getName]]} {
        fail "scan flop [$inst getName] is in no chain"
      }
    } elseif {[string match DFF* $master_name] && ![string match u_reset_retime.* [$inst getName]]} {
      fail "flop [$inst getName] ($master_name) has no scan"
    }
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths] + 1} {
    fail "chain lengths $lengths differ by more than 5%"
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
