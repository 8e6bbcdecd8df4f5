# Count of the markers in a report of detailed_route, and the signal nets that they name
proc router_markers {report} {
  if {![file exists $report]} {
    error "the router's marker report $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [llength [regexp -all -inline -line {^\s*violation type:} $text]]
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
  }
  return [list $count [lsort -unique $nets]]
}
