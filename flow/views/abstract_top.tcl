source [file join [file dirname [info script]] abstract.tcl]

# KEEP-OUT
# The abstract obstructs each used layer over the whole outline. The thermal sensor's cells and its wires below M5 go
# in the keep-out, so its box, the top's hard placement blockage, is cut out of every layer below M5.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
if {![llength $keepouts]} {
  error "[$block getName] has no hard placement blockage, so its abstract has no keep-out to open"
}

proc subtract {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box kx0 ky0 kx1 ky1
  if {$kx0 >= $x1 || $kx1 <= $x0 || $ky0 >= $y1 || $ky1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  foreach piece [list \
      [list $x0 $y0 $x1 [expr {max($y0, $ky0)}]] \
      [list $x0 [expr {min($y1, $ky1)}] $x1 $y1] \
      [list $x0 [expr {max($y0, $ky0)}] [expr {max($x0, $kx0)}] [expr {min($y1, $ky1)}]] \
      [list [expr {min($x1, $kx1)}] [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend pieces $piece
    }
  }
  return $pieces
}

# A layer stays whole from M5 up, cut layers from V5 up.
proc kept {layer} {
  switch [$layer getType] {
    ROUTING { return [expr {[$layer getRoutingLevel] >= 5}] }
    CUT { return [expr {[[$layer getLowerLayer] getRoutingLevel] >= 5}] }
    default { return 0 }
  }
}

# LEF OBS
set path $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef
set source [open $path]
set lines [split [read $source] "\n"]
close $source
set output {}
set section ""
set opened {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set section obstruction }
    END { if {$section eq "obstruction" && [llength $words] == 1} { set section "" } }
    LAYER {
      if {$section eq "obstruction"} {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "OBS layer [lindex $words 1] is not in the technology"
        }
        set cut [expr {![kept $layer]}]
      }
    }
    RECT {
      if {$section eq "obstruction" && $cut} {
        set rects [list [lrange $words 1 4]]
        foreach box $keepouts {
          set rects [concat {*}[lmap rect $rects {subtract $rect $box}]]
        }
        if {[llength $rects] != 1 || [lindex $rects 0] ne [lrange $words 1 4]} {
          lappend opened [$layer getName]
        }
        foreach rect $rects {
          lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        continue
      }
    }
  }
  lappend output $line
}
if {![llength $opened]} {
  error "no obstruction of $path lies over the keep-out"
}
set sink [open $path w]
puts -nonewline $sink [join $output "\n"]
close $sink
puts "keep-out [join [lmap box $keepouts {format {%.3f %.3f to %.3f %.3f} {*}$box}] {, }] opened on\
  [join [lsort -unique $opened] { }]"
