source [file join [file dirname [info script]] timing_model.tcl]

# CLOCK TREE PATHS
# write_timing_model picks the earliest and latest clock sink with a partition's own clock tree path counted, but
# writes only the network latency up to that sink, so the top's max_clock_tree_path came out below its
# min_clock_tree_path. The script checks that the model holds exactly those latencies, then writes both arcs again
# with the partition's clock tree path added.
set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}

proc tree_paths {text} {
  set paths {}
  foreach {match kind rise fall} [regexp -all -inline $::pattern $text] {
    dict set paths $kind rise $rise
    dict set paths $kind fall $fall
  }
  if {[llength [dict keys $paths]] != 2} {
    error "a view lacks min_clock_tree_path or max_clock_tree_path"
  }
  return $paths
}

set internal {}
foreach file $::env(VIEW_LIBERTY) {
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp {^\s*library\s*\(\s*\S+\s*\)} $text] || ![regexp {\n\s*cell\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)} $text -> cell]} {
    error "$file names no cell"
  }
  dict set internal $cell [tree_paths $text]
}

# The model's latencies carry no derate.
unset_timing_derate

# A falling sink's latency counts from the clock's falling edge.
lassign [[get_clocks clk] waveform] rise_edge fall_edge
set edges [dict create rise [sta::time_sta_ui $rise_edge] fall [sta::time_sta_ui $fall_edge]]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  foreach transition {rise fall} {
    set extra_min 0.0
    set extra_max 0.0
    if {[dict exists $internal $cell]} {
      set extra_min [dict get $internal $cell min $transition]
      set extra_max [dict get $internal $cell max $transition]
    }
    set early [expr {[get_property $pin arrival_min_$transition] - [dict get $edges $transition]}]
    set late [expr {[get_property $pin arrival_max_$transition] - [dict get $edges $transition]}]
    lappend sinks [list $transition $early $extra_min [expr {$early + $extra_min}] $late $extra_max \
      [expr {$late + $extra_max}]]
  }
}
if {![llength $sinks]} {
  error "no register clock pin found"
}

set path $::env(VIEW_DIR)/${design}_${corner}.lib
set source [open $path]
set text [read $source]
close $source
set written [tree_paths $text]
set fixed $written
foreach transition {rise fall} {
  set rows [lsearch -all -inline -index 0 $sinks $transition]
  lassign [lindex [lsort -real -index 3 $rows] 0] - early extra_min
  lassign [lrange [lindex [lsort -real -index 6 $rows] end] 4 5] late extra_max
  foreach {kind network extra} [list min $early $extra_min max $late $extra_max] {
    set model [dict get $written $kind $transition]
    if {abs($model - $network) > 0.01} {
      error "the model's ${kind}_clock_tree_path $transition is $model ps, not the network latency $network ps that\
        the fix expects"
    }
    if {$extra != 0.0} {
      dict set fixed $kind $transition [format %.5f [expr {$model + $extra}]]
    }
  }
}

foreach kind {min max} {
  set group [format {(timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+("\);)} $kind]
  if {[regsub $group $text "\\1[dict get $fixed $kind rise]\\2[dict get $fixed $kind fall]\\3" text] != 1} {
    error "the model's ${kind}_clock_tree_path could not be written again"
  }
}
set target [open $path w]
puts -nonewline $target $text
close $target
puts "clock tree paths: min [dict get $written min] to [dict get $fixed min], max [dict get $written max] to\
  [dict get $fixed max]"
