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

# MODE
if {![info exists ::scan_enable_free]} {
  # Functional mode holds the scan enable low. The flow's own SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# DEPTH RESOLVE
set_input_delay {*}$outside -max 400 [get_ports {dr_valid dr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dr_valid dr_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports dr_ready]
set_output_delay {*}$outside -min 0 [get_ports dr_ready]

# RAY QUERIES
set_input_delay {*}$outside -max 535 [get_ports ray_credit]
set_input_delay {*}$outside -min 0 [get_ports ray_credit]
set_output_delay {*}$outside -max 535 [get_ports {ray_q_valid ray_q_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ray_q_valid ray_q_data[*]}]

# RECORD MESSAGES AND TOKENS
set_output_delay {*}$outside -max 636 [get_ports {bk_valid bk_kind bk_bank[*] bk_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bk_valid bk_kind bk_bank[*] bk_data[*]}]
set_input_delay {*}$outside -max 636 [get_ports {tok_valid[*] tok_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tok_valid[*] tok_index[*]}]

# TILES
set_output_delay {*}$outside -max 636 [get_ports {tile_begin_valid tile_begin_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tile_begin_valid tile_begin_data[*]}]
set_input_delay {*}$outside -max 636 [get_ports tile_free]
set_input_delay {*}$outside -min 0 [get_ports tile_free]

# CONFIGURATION
set_output_delay {*}$outside -max 636 [get_ports {cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*]}]
set_input_delay {*}$outside -max 636 [get_ports {cfg_prim_mask[*] cfg_split_threshold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_prim_mask[*] cfg_split_threshold[*]}]

# RESET AND TEST
set_input_delay {*}$outside -max 636 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 636 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
