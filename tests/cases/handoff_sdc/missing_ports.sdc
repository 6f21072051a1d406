# clocks
create_clock -name core_clk -period 10.0 [get_ports clk]
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 2 [get_ports host_clk]
set_clock_uncertainty 0.2 [all_clocks]

# drivers, loads and variation
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {dout flag host_out}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# core ports
set_input_delay {*}$core_outside -max 4.0 [get_ports din]
set_input_delay {*}$core_outside -min 0.0 [get_ports din]
set_output_delay {*}$core_outside -max 3.0 [get_ports dout]
set_output_delay {*}$core_outside -min 0.0 [get_ports dout]

# host ports
set_input_delay {*}$host_outside -max 8.0 [get_ports host_in]
set_input_delay {*}$host_outside -min 0.0 [get_ports host_in]
set_output_delay {*}$host_outside 8.0 [get_ports host_out]

# reset
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
