# PORT PATHS
# A partition's port budgets leave the top a share of the cycle for its own port buffer and wires: the grouper's
# depth resolve ports have 400 ps and the top's 365 ps, its ray unit ports 535 and 500 ps (flow/sdc). A path to an
# output port that meets the partition's budget by less than that share can miss at the top. In R45 the final
# drop's grouper met dr_ready by 2.1 ps on the extracted wires, and the top's port buffer alone took 35.7 ps at SS
# (R46's top at the tree stage). The gate that ANDs the retimed reset into dr_ready took it from the fifth stage of
# the reset's buffer tree, through a BUFx2 with ten loads and a BUFx3 40 um off the path (190 ps at SS).
#
# Every stage of a tree of non-inverting buffers carries the same signal. So each gate on such a path (a cell that
# is not a buffer) whose input comes from a buffer chain takes it from the net of the chain that gives the port the
# most slack, where every other load of that net keeps its setup slack or 3 ps, and the port keeps its hold slack
# or 5 ps. Choices are judged on the placement estimate.
#
# The ECO calls port_paths inside its incremental global route, where PORT_SHARE (ps) names the top's share, and
# only in its full-route mode, which routes every net again from the guides: R46 ran this step as a stage of its own
# after the ECO, and the router's ECO mode stopped on DRT-1231 at a pin of an untouched net after two iterations
# (584 and 403 markers), as in R44.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The nets above a pin's net along a chain of buffers, nearest first
proc chain_nets {net} {
  set nets {}
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL" || [$above getSigType] eq "CLOCK"} break
    lappend nets $above
    set driver [driver_of $above]
  }
  return $nets
}

proc slack_of {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e6
  }
  return $slack
}

# Other loads of a net and their setup slack now
proc load_slacks {net iterm} {
  set slacks {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] || $other eq $iterm} continue
    set name [[$other getInst] getName]/[[$other getMTerm] getName]
    dict set slacks $name [slack_of [get_pins $name] max]
  }
  return $slacks
}

proc loads_hold {slacks} {
  dict for {name before} $slacks {
    if {[slack_of [get_pins $name] max] < min($before, 3)} {
      return 0
    }
  }
  return 1
}

# Moves gate inputs on the paths of output ports short of the share; returns the changed nets by name.
proc port_paths {share} {
  estimate_parasitics -placement
  set touched {}
  set changes 0
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set slack [slack_of $port max]
    if {$slack >= $share} continue
    set hold [slack_of $port min]
    puts [format "PORTS %s at %.2f ps, under the top's share of %s ps" $port_name $slack $share]
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set gate_pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [is_buffer [$iterm getInst]]} continue
      lappend gate_pins $iterm
    }
    foreach iterm $gate_pins {
      set home [$iterm getNet]
      set candidates [chain_nets $home]
      if {![llength $candidates]} continue
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set best $home
      set best_slack [slack_of $port max]
      foreach net $candidates {
        set slacks [load_slacks $net $iterm]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set now [slack_of $port max]
        set ok [expr {[loads_hold $slacks] && [slack_of $port min] >= min($hold, 5)}]
        puts [format "PORTS %s from %s: %s at %.2f ps%s" $pin_name [$net getName] $port_name $now \
          [expr {$ok ? "" : ", refused: another load or the port's hold loses"}]]
        if {$ok && $now > $best_slack} {
          set best $net
          set best_slack $now
        }
        $iterm disconnect
        $iterm connect $home
      }
      if {$best ne $home} {
        $iterm disconnect
        $iterm connect $best
        dict set touched [$home getName] $home
        dict set touched [$best getName] $best
        incr changes
        puts [format "PORTS %s moves from %s to %s" $pin_name [$home getName] [$best getName]]
      }
      estimate_parasitics -placement
    }
    puts [format "PORTS %s now at %.2f ps" $port_name [slack_of $port max]]
  }
  puts "PORTS $changes gate inputs move up their buffer chains"
  return $touched
}
