# crosstalk pass on a routed layout: setup and hold at the slow corner are repaired against the crosstalk
# bound of the hand-off analyses, on the sign-off's kind of extraction of this layout with every coupling
# doubled for late arrivals and removed for early ones (SPEF_LATE, SPEF_EARLY). Setup is repaired up to
# CROSSTALK_SETUP_MARGIN, and ends whose hold misses by more than CROSSTALK_HOLD_MARGIN are padded up to it;
# the clock network, macros, ports and supply wiring stay as they are.
read_db $::env(START_DATABASE)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PASS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] freeze.tcl]

remove_fillers
read_spef -max $::env(SPEF_LATE)
read_spef -min $::env(SPEF_EARLY)
set setup_margin $::env(CROSSTALK_SETUP_MARGIN)
set hold_margin $::env(CROSSTALK_HOLD_MARGIN)
proc worst_of {delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    if {$worst eq ""} {
        utl::error FLW 982 "crosstalk pass: no $delay path"
    }
    format %.3f [expr {$worst * 1e9}]
}
proc bound_report {when} {
    global setup_margin hold_margin
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin]]
    set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin]]
    puts "crosstalk pass: bound $when: setup [worst_of max] ns ($setup ends under $setup_margin ns),\
        hold [worst_of min] ns ($hold ends under $hold_margin ns)"
}
bound_report "before the pass"

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
global_route -end_incremental
# the new wires can break antenna rules
repair_antennas
check_placement
detailed_route
set antenna_violations [check_antennas]
if {$antenna_violations} {
    utl::error FLW 981 "crosstalk pass: $antenna_violations antenna violations after routing"
}
bound_report "after the pass, new wires estimated"

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT_DIR)/$::env(OUT_NAME).odb
write_def $::env(OUT_DIR)/$::env(OUT_NAME).def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $::env(OUT_DIR)/$::env(OUT_NAME).v
