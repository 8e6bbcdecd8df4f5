source flow/tcl/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports whose names match any of the patterns, in bus order
proc ports {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly on tracks between two fractions of an edge, M4 on the sides and M5 on top and bottom
proc spread_pins {names side from to} {
  set pitch 0.048
  set offset 0.012
  if {$side in {west east}} {
    set length $::die_height
  } else {
    set length $::die_width
  }
  set first [expr {int(ceil(($from * $length - $offset) / $pitch)) + 1}]
  set last [expr {int(floor(($to * $length - $offset) / $pitch)) - 1}]
  set count [llength $names]
  set step [expr {($last - $first) / double(max($count - 1, 1))}]
  if {$step < 1.0} {
    error "$count pins do not fit on the $side edge between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$offset + $pitch * ($first + int(round($index * $step)))}]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    incr index
  }
}

source [file join flow $level pins.tcl]

# Every signal pin placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

write_db $::env(STAGE_OUT)
