# setup of the SRAM ports' clock-gate enables at the slow corner, on a placed layout with estimated wires;
# ideal clocks, so the clock arrives at the gate and at the macro pin together
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

set gates [get_pins -quiet u_*.u_macro_gate*.u_cell/GATE]
if {[llength $gates] != 20} {
    error "found [llength $gates] SRAM clock-gate enables, expected 20"
}
set report [open $::env(REPORT) w]
set rows {}
set select_rows {}
foreach pin $gates {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 50 -endpoint_path_count 50]
    if {![llength $paths]} {
        error "no timed path to [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    lappend rows [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
    # the worst path that starts at a select rather than at the core reset
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        if {![string match u_core_reset_sync* $start]} {
            lappend select_rows [list [get_property $path slack] [get_full_name $pin] $start]
            break
        }
    }
}
puts $report [format "%-36s %8s  %s" "gate enable" "slack_ns" "start point of the worst path"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack pin start
    puts $report [format "%-36s %8.3f  %s" $pin $slack $start]
}
puts $report ""
puts $report [format "%-36s %8s  %s" "gate enable" "slack_ns" "start point of the worst path from a select"]
foreach row [lsort -real -index 0 $select_rows] {
    lassign $row slack pin start
    puts $report [format "%-36s %8.3f  %s" $pin $slack $start]
}
close $report
set worst [lindex [lsort -real -index 0 $select_rows] 0]
report_checks -from [lindex $worst 2] -to [lindex $worst 1] -format full_clock_expanded -fields {fanout cap slew} -digits 3
