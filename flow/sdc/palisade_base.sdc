# DEPTH-SPLIT FIELDS
# The base revision ties the query's and the record's depth-split fields to zero inside the grouper. The grouper's
# timing view cannot carry the tie, so the top would see these pins as switching outputs with no arrival. They are
# held at their constant value here. The final drop drives bits 155:146 and holds the rest in its own file.
for {set bit 146} {$bit <= 165} {incr bit} {
  set_case_analysis 0 [get_pins "u_grouper/ray_q_data\[$bit\]"]
}
for {set bit 32} {$bit <= 39} {incr bit} {
  set_case_analysis 0 [get_pins "u_grouper/bk_data\[$bit\]"]
}
