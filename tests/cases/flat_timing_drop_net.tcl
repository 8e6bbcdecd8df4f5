lassign $argv source target
set input [open $source]
set output [open $target w]

# The first net inside the block that has a load loses its parasitics
set dropped ""
while {[gets $input line] >= 0} {
  if {$dropped eq "" && [string match {[*]D_NET *} $line]} {
    set net [list $line]
    while {[gets $input line] >= 0} {
      lappend net $line
      if {$line eq "*END"} break
    }
    if {[lsearch -glob $net {[*]P *}] < 0 && [lsearch -regexp $net {^[*]I \S+ I}] >= 0} {
      set dropped [lindex $net 0]
      continue
    }
    puts $output [join $net \n]
    continue
  }
  puts $output $line
}
close $input
close $output

if {$dropped eq ""} {
  error "no net with a load in $source"
}
puts "dropped $dropped"
