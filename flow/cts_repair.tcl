# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] host_latency.tcl]
pad_host_tree sky130_fd_sc_hd__clkbuf_8

# the AXI4-Lite ready flops switch at the falling edge of host_clk and have half a host cycle to the port,
# so they take host_clk from its pin, ahead of the tree (clocked apart in the sign-off configuration)
set block [ord::get_db_block]
set host_pin_net [[$block findBTerm host_clk] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {[string match {u_host.write_open*} [$inst getName]] || [string match {u_host.read_open*} [$inst getName]]} {
        set clock_pin [$inst findITerm CLK_N]
        $clock_pin disconnect
        $clock_pin connect $host_pin_net
        incr moved
    }
}
if {$moved != 2} {
    utl::error FLW 987 "$moved ready flops found, not 2"
}
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins {u_host.write_open*/CLK_N u_host.read_open*/CLK_N}] \
    -buffer_name ready_clock_buffer -net_name ready_clock
[$clock_pin getNet] setSigType CLOCK
puts "ready flops on the host_clk pin: $moved"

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
