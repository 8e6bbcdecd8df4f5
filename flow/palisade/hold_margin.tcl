# HOLD MARGIN AT THE TOP
# Threshold swaps on the top's repaired, routed database, until every endpoint's hold slack at FF in the flow clears
# HOLD_MARGIN (ps). The ports' budgets count from the register nearest the mean clock arrival (at_mean_arrival in
# the SDC), and the flow, with both corners and its own extraction loaded, picked a register 3.4 ps later at FF than
# sign-off did on the final drop's top (R47): a port path that the flow held by 2.86 ps read -0.55 ps at sign-off in
# func, and -3.1 ps in shift, whose scan clock the flow does not time. 8 ps of hold uncertainty in the SDC therefore
# leaves those paths nothing to spare.
#
# Each endpoint under the margin takes slower threshold flavours on its worst hold path, the last stage first. A
# flavour stays where the stage's own setup slack keeps SETUP_MARGIN (ps), the worst setup slack does not fall under
# that margin or its value before the stage, and the endpoint's hold slack rises; the stage stops at the first
# flavour that clears the margin. A swap keeps the footprint and every wire, so nothing is routed again and the
# stage's SPEF stays exact. Clock tree cells and the partitions are left alone. Without HOLD_MARGIN the database
# goes on unchanged.
#
# The ECO stage's own hold swaps (flow/tcl/eco.tcl) run only where hold misses, and read the worst setup slack from
# sta::worst_slack_cmd, which read -1,104.9 ps after a swap on this top where report_checks and the paths read
# +12.94 ps, so that they would have refused every swap here. This stage reads the paths.
set ::clock_tree_built 1
source flow/tcl/corners.tcl
set_propagated_clock [all_clocks]

set margin 0
if {[info exists ::env(HOLD_MARGIN)]} {
  set margin $::env(HOLD_MARGIN)
}
set setup_margin $::env(SETUP_MARGIN)

# The worst setup slack in ps, read from the paths
proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {![llength $path]} {
    return 1e30
  }
  return [get_property $path slack]
}

# The slower threshold flavours of a master with the same footprint, nearest first
proc slower_flavours {master} {
  set flavours {}
  if {![regexp {^(.*_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return $flavours
  }
  set order {SL L R}
  foreach slower [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set twin [[ord::get_db] findMaster ${stem}$slower]
    if {$twin ne "NULL"} {
      lappend flavours $twin
    }
  }
  return $flavours
}

if {$margin > 0} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
  report_corners "before the hold margin"
  set floor [expr {min($setup_margin, [worst_setup])}]

  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0 && ![dict exists $endpoints $name]} {
      dict set endpoints $name [get_property $path slack]
    }
  }
  puts "HOLD [dict size $endpoints] endpoints under $margin ps"

  set swaps 0
  foreach name [lsort [dict keys $endpoints]] {
    set endpoint [get_pins $name]
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    set stages {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set stages [linsert $stages 0 $pin]
      }
    }
    foreach stage $stages {
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $stage]]
      set iterm [$inst findITerm [get_property $stage lib_pin_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set original [$inst getMaster]
      set kept $original
      foreach flavour [slower_flavours [$original getName]] {
        set hold [get_property $endpoint slack_min]
        $inst swapMaster $flavour
        if {[get_property $stage slack_max] < $setup_margin || [worst_setup] < $floor
            || [get_property $endpoint slack_min] <= $hold} {
          break
        }
        set kept $flavour
        if {[get_property $endpoint slack_min] >= $margin} {
          break
        }
      }
      $inst swapMaster $kept
      if {$kept ne $original} {
        incr swaps
        puts "HOLD [$inst getName] [$original getName] to [$kept getName] (hold at $name\
          [format %.2f [dict get $endpoints $name]] ps, now [format %.2f [get_property $endpoint slack_min]] ps)"
      }
    }
    if {[get_property $endpoint slack_min] < $margin} {
      puts "HOLD $name stays at [format %.2f [get_property $endpoint slack_min]] ps"
    }
  }
  puts "HOLD $swaps threshold swaps"
  report_corners "after the hold margin"
}

write_db $::env(STAGE_OUT)
