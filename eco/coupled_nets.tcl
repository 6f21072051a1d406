# nets whose transition the sign-off's kind of extraction puts near the limit after the repair passes: the
# layout tool's own extraction prices the coupling of some long parallel runs far lower, so it leaves them
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every net is judged, as the sign-off does, also behind a held input
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef $::env(NET_LIST).spef
write_spef $spef
read_spef $spef

set threshold $::env(NET_THRESHOLD)
set_max_transition $threshold [current_design]
set report $::env(NET_LIST).slew
report_check_types -max_slew -violators > $report
set channel [open $report]
set nets {}
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        continue
    }
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set net [get_nets -quiet $pin]
    }
    if {$net eq ""} {
        utl::error FLW 995 "no net at $pin"
    }
    if {![dict exists $nets [get_full_name $net]]} {
        dict set nets [get_full_name $net] "$slew $pin"
    }
}
close $channel

set channel [open $::env(NET_LIST) w]
dict for {net text} $nets {
    puts $channel "$net $text"
}
close $channel
puts [format "coupled nets: %d over %.2f ns" [dict size $nets] $threshold]
