source [file join [file dirname [info script]] macro_pins.tcl]

# the clock leaves were kept from the tree builder only, and their wires need repair like any other
foreach net [get_nets -quiet *_clock_leaf*] {
    unset_dont_touch $net
}

# the flow's own repair keeps no margin, and the router's later passes lengthen some nets again
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# a net that reaches an SRAM input across the macro on met5 has no row for a diode near the pin:
# a buffer beside the pin takes the long wire off it
set report $::env(REPORTS_DIR)/grt_antennas_margin.log
check_antennas -report_file $report
set block [ord::get_db_block]
set split {}
set net ""
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [[$inst findITerm $pin_name] getSigType] ne "CLOCK"
                && ![string match *_clock_leaf* $net]} {
            dict set split $inst_name/$pin_name [list $inst $pin_name]
        }
    }
}
close $channel
if {[dict size $split]} {
    global_route -start_incremental
    dict for {name place} $split {
        lassign $place inst pin_name
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] \
            -location [beside_pin $inst $pin_name] -buffer_name antenna_split -net_name antenna_split
    }
    detailed_placement
    global_route -end_incremental
    check_antennas -report_file $report
}
puts "antennas: [dict size $split] macro pins split from long nets"
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers
write_guides $::env(RESULTS_DIR)/route.guide
