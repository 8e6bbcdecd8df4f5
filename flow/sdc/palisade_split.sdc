# RESERVED FIELDS
# The final drop drives the query's split, part, anchor and pixel fields, bits 155:146, and still ties bits 165:156
# and the record message's refinement byte to zero inside the grouper. The grouper's timing view cannot carry the
# tie, so those pins are held at their constant value here, as in the base revision's file.
for {set bit 156} {$bit <= 165} {incr bit} {
  set_case_analysis 0 [get_pins "u_grouper/ray_q_data\[$bit\]"]
}
for {set bit 32} {$bit <= 39} {incr bit} {
  set_case_analysis 0 [get_pins "u_grouper/bk_data\[$bit\]"]
}
