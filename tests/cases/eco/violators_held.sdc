create_clock -name clk -period 12.5 [get_ports clk]

# functional mode: the clock gate's test enable is off
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports q]
set_input_delay -clock clk 2.0 [get_ports {enable d}]
set_output_delay -clock clk 2.0 [get_ports q]

set_max_transition 1.0 [current_design]
