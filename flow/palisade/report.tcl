source [file join [file dirname [info script]] libraries.tcl]
read_db build/palisade/3_2_place.odb
read_sdc flow/sdc/palisade_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# TIMING
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# HIT PATH
# Port registers in the north band to the banks' hit inputs
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name == match_bank"] -filter "name =~ hit_*"] \
  -group_path_count 4 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1

# RETIRE PATH
# Bank answers to the retire buffer, and the buffer to shading
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == match_bank"] -filter "name =~ ret_rsp_*"] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_ports shd_*] -fields {fanout cap slew} -digits 1

check_setup -verbose

# CELLS
report_design_area
set counts [dict create L 0 R 0 SL 0]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
dict for {vt count} $counts {
  puts [format "VT %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts "CELLS $cells own cells, $taps taps and end caps"

write_def build/palisade/3_2_place.def
