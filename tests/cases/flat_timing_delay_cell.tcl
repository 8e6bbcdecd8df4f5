lassign $argv source target
set file [open $source]
set netlist [read $file]
close $file

# The buffer that drives the record SRAM's clock becomes a delay cell, which must break hold into the SRAM
if {![regexp {\n fakeram7_256x32 [^;]*\.clk\(([^)]+)\)} $netlist -> clock]} {
  error "no fakeram7_256x32 with a clock in $source"
}
set pattern [regsub -all {\W} [string trim $clock] {\\&}]
if {![regexp "\n (\\S+) (\\S+) +\\(\\.A\\(\[^)\]+\\),\\s*\\.Y\\($pattern ?\\)\\);" $netlist statement cell instance]} {
  error "no buffer drives $clock in $source"
}
set swapped [string map [list " $cell $instance " " HB4xp67_ASAP7_75t_R $instance "] $statement]
set netlist [string map [list $statement $swapped] $netlist]
puts "$instance: $cell replaced by HB4xp67_ASAP7_75t_R"

set file [open $target w]
puts -nonewline $file $netlist
close $file
