source /opt/signoff/sdc.tcl

# CLOCK
# The top drives the partition's clock port from scan_clk in this mode, so the clock keeps that name here.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival scan_clk]

# SCAN CHAIN
set_input_delay {*}$outside -max 7000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 7000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 7000 [get_ports {rst_n bk_valid bk_kind bk_data[*] hit_valid[*] hit_data[*] ret_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bk_valid bk_kind bk_data[*] hit_valid[*] hit_data[*] ret_req_*}]
set_output_delay {*}$outside -max 7000 [get_ports {tok_valid tok_index[*] hit_room[*] ret_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {tok_valid tok_index[*] hit_room[*] ret_rsp_*}]
