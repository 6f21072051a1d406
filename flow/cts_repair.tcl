# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] host_latency.tcl]
pad_host_tree sky130_fd_sc_hd__clkbuf_8

source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports sky130_fd_sc_hd__buf_2
check_port_buffers
keep_port_nets

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_port_buffers
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
