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

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 7000 [get_ports {rst_n dr_valid dr_data[*] ray_credit tok_valid[*] tok_index[*] tile_free cfg_prim_mask[*] cfg_split_threshold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n dr_valid dr_data[*] ray_credit tok_valid[*] tok_index[*] tile_free cfg_prim_mask[*] cfg_split_threshold[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {dr_ready ray_q_valid ray_q_data[*] bk_* tile_begin_* cfg_wr_*}]
set_output_delay {*}$outside -min 0 [get_ports {dr_ready ray_q_valid ray_q_data[*] bk_* tile_begin_* cfg_wr_*}]
