source flow/tcl/open.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# TIMING
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full -fields {fanout cap slew} -digits 1
check_setup -verbose

# AREA AND THRESHOLD VOLTAGES
report_design_area
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
dict for {vt count} $counts {
  puts [format "VT %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts "CELLS $cells"

# PICTURE
if {[info exists ::env(PICTURE)]} {
  save_image -resolution 0.1 $::env(PICTURE)
}
