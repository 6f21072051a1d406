source [file join [file dirname [info script]] constraint_checks.tcl]

# cells that placement added join the grid by its own rules
global_connect
source [file join [file dirname [info script]] supply_checks.tcl]

# placed design for the early sign-off check and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

# setup at the slow corner with ideal clocks, and the worst paths
set report [open $::env(REPORTS_DIR)/3_place_setup.txt w]
puts $report [format "wns %.3f ns" [sta::worst_slack -max -corner slow]]
puts $report [format "tns %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-8s  %-60s  %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
    puts $report [format "%-8.3f  %-60s  %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}
close $report
