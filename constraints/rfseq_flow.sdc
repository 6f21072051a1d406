# clocks
create_clock -name core_clk -period 12.5 [get_ports clk]
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 2 [get_ports host_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# clk and host_clk may reach the block up to 0.25 ns apart, so paths between them carry that on top of the base
set_clock_uncertainty -setup 0.65 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_clock_uncertainty -setup 0.65 -from [get_clocks host_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.29 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_clock_uncertainty -hold 0.29 -from [get_clocks host_clk] -to [get_clocks core_clk]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*]}]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_load 0.020 [get_ports {unblank[*] acq_marker scan_out[*]}]

# variation and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 1.5 [current_design]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# sequencer
set_input_delay {*}$core_outside -max 6.25 [get_ports {seq_load seq_time[*] seq_start}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {seq_load seq_time[*] seq_start}]

# sample stream
set_output_delay {*}$core_outside -max 5.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*]}]

# gates and marker
set_output_delay {*}$core_outside -max 6.5 [get_ports {unblank[*] acq_marker}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {unblank[*] acq_marker}]

# axi4-lite
set_input_delay {*}$host_outside -max 11.0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$host_outside -max 11.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# scan ports, at the share of the period that they have in shift mode
set_input_delay {*}$core_outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# scan_en and test_mode have no case analysis here, so that repair sees the shift paths too; they change
# only between modes, so they are taken to arrive with the clock edge
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]

# resets
# rst_n is asynchronous and reaches the core reset synchronizers, and past them the core registers'
# resets while test_mode is free, so its assertion is bounded by one core period and has no hold check
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, see above
set_false_path -hold -from [get_ports rst_n]
# host_rst_n is asynchronous and reaches the host reset synchronizers, and past them the host registers'
# resets while test_mode is free, so its assertion is bounded by one core period and has no hold check
set_max_delay 12.5 -ignore_clock_latency -from [get_ports host_rst_n]
# host_rst_n is asynchronous, see above
set_false_path -hold -from [get_ports host_rst_n]
