# Each interface faces its partner: depth resolve across from the grouper's west edge, queries above the grouper,
# hits above the bank array, shading beside the channel between the bank rows, and clock, reset and test below the
# open region under the grouper.
source [file join [file dirname [info script]] partitions.tcl]

set_io_pin_constraint -pin_names [get_ports {dr_*}] -region left:$grouper_south-$grouper_north
set_io_pin_constraint -pin_names [get_ports {ray_q_* ray_credit}] -region top:$grouper_west-$grouper_east
set_io_pin_constraint -pin_names [get_ports {ray_hit*}] -region top:$array_west-$array_east
set_io_pin_constraint -pin_names [get_ports {shd_*}] -region right:[expr {$channel_y - 30}]-[expr {$channel_y + 30}]
set_io_pin_constraint -pin_names [get_ports {clk scan_clk rst_n scan_*}] -region bottom:$grouper_west-$grouper_east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
