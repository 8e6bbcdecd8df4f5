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
# Functional mode selects clk at the clock root and keeps the reset synchronizer in the path.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free]} {
  # Functional mode holds the scan enable low. The flow's own SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# DEPTH RESOLVE
set_input_delay {*}$outside -max 365 [get_ports {dr_valid dr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dr_valid dr_data[*]}]
set_output_delay {*}$outside -max 365 [get_ports dr_ready]
set_output_delay {*}$outside -min 0 [get_ports dr_ready]

# RAY UNIT
set_input_delay {*}$outside -max 500 [get_ports {ray_credit ray_hit0_valid ray_hit0_data[*] ray_hit1_valid ray_hit1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ray_credit ray_hit0_valid ray_hit0_data[*] ray_hit1_valid ray_hit1_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {ray_q_valid ray_q_data[*] ray_hit0_ready ray_hit1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ray_q_valid ray_q_data[*] ray_hit0_ready ray_hit1_ready}]

# SHADING
set_input_delay {*}$outside -max 410 [get_ports shd_ready]
set_input_delay {*}$outside -min 0 [get_ports shd_ready]
set_output_delay {*}$outside -max 410 [get_ports {shd_valid shd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {shd_valid shd_data[*]}]

# RESET
# rst_n is asynchronous and enters only through the reset synchronizer, so it has no clock. It must still reach both synchronizer stages within one cycle, and removal is settled by the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TEST
# The scan ports carry no data in functional mode. They keep the shift budget of 25% of the period so that every path stays bounded.
set_input_delay {*}$outside -max 227 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 227 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
