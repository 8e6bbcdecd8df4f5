source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# MODE
if {![info exists ::scan_enable_free]} {
  # Functional mode holds the scan enable low. The flow's own SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# RECORD MESSAGES AND TOKENS
set_input_delay {*}$outside -max 636 [get_ports {bk_valid bk_kind bk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bk_valid bk_kind bk_data[*]}]
set_output_delay {*}$outside -max 636 [get_ports {tok_valid tok_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tok_valid tok_index[*]}]

# HITS
set_input_delay {*}$outside -max 636 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hit_valid[*] hit_data[*]}]
set_output_delay {*}$outside -max 636 [get_ports {hit_room[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hit_room[*]}]

# RETIRE
set_input_delay {*}$outside -max 636 [get_ports {ret_req_valid ret_req_slot[*] ret_req_last}]
set_input_delay {*}$outside -min 0 [get_ports {ret_req_valid ret_req_slot[*] ret_req_last}]
set_output_delay {*}$outside -max 636 [get_ports {ret_rsp_valid ret_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ret_rsp_valid ret_rsp_data[*]}]

# RESET AND TEST
set_input_delay {*}$outside -max 636 [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in}]
set_output_delay {*}$outside -max 636 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
