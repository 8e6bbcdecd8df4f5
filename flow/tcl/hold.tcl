# HOLD REPAIR
# A level that sets scan_hold_margin repairs its functional paths first and then its scan links to that smaller
# margin. A scan link runs between neighbouring flops of one chain and sees neither the top's clock nor a long wire,
# so the margin for extraction and flat timing does not apply to it in full. The hold exception on the scan inputs
# only keeps them out of the first repair and is removed before the second, since scan enable held low leaves their
# hold checks in place.
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
if {[info exists scan_hold_margin]} {
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin 15
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $scan_hold_margin
} else {
  repair_timing -hold -hold_margin 15
}
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells $hold_cells]
}
