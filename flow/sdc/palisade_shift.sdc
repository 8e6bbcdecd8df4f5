source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode selects scan_clk at the clock root and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Functional ports are quiet while shifting. They get the scan ports' 25% so that every path stays bounded.
set_input_delay {*}$outside -max 2500 [get_ports {dr_valid dr_data[*] ray_credit ray_hit0_valid ray_hit0_data[*] ray_hit1_valid ray_hit1_data[*] shd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {dr_valid dr_data[*] ray_credit ray_hit0_valid ray_hit0_data[*] ray_hit1_valid ray_hit1_data[*] shd_ready}]
set_output_delay {*}$outside -max 2500 [get_ports {dr_ready ray_q_valid ray_q_data[*] ray_hit0_ready ray_hit1_ready shd_valid shd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dr_ready ray_q_valid ray_q_data[*] ray_hit0_ready ray_hit1_ready shd_valid shd_data[*]}]

# RESET
# rst_n is asynchronous and bypasses the synchronizer in this mode, so it has no clock. It is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
