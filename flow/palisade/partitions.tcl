# PARTITION EDGES
set block [ord::get_db_block]
set grouper [sta::sta_to_db_inst [get_cells -filter "ref_name == grouper"]]
set bank_boxes {}
foreach cell [get_cells -filter "ref_name == match_bank"] {
  lappend bank_boxes [[sta::sta_to_db_inst $cell] getBBox]
}

set grouper_box [$grouper getBBox]
set grouper_west [ord::dbu_to_microns [$grouper_box xMin]]
set grouper_east [ord::dbu_to_microns [$grouper_box xMax]]
set grouper_south [ord::dbu_to_microns [$grouper_box yMin]]
set grouper_north [ord::dbu_to_microns [$grouper_box yMax]]
set array_west [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]]
set array_east [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]]
set array_south [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]]
set array_north [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]]
set channel_y [expr {($array_south + $array_north) / 2}]
