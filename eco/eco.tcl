# qualification timing ECO on the routed base: slew and hold are repaired on extracted wires of one corner,
# with the clock network, macros, ports and supply wiring left as they are
read_db $::env(START_DATABASE)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(QUAL_SDC)
set_propagated_clock [all_clocks]

# test_mode is held in both modes, so a repair would leave the nets behind it alone, although the
# sign-off holds them to the transition limit too
unset_case_analysis [get_ports test_mode]

# the repair aims 15% under the transition limit, because the sign-off reads some nets from the macros'
# outputs up to 13% slower than the repair does
set_max_transition $::env(REPAIR_TRANSITION) [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# frozen: every cell and net of the clock network, the macros and the taps; the supply wiring is
# left alone by the router
set frozen_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        lappend frozen_cells [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach term [$net getITerms] {
            lappend frozen_cells [[$term getInst] getName]
        }
    }
}
set_dont_touch [get_cells [lsort -unique $frozen_cells]]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
puts "frozen: [llength [lsort -unique $frozen_cells]] cells and the clock nets"

# spare cells stay where they are for later metal-only fixes
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend spares $inst
    }
}
puts "spare cells locked: [llength $spares]"

# starting point
remove_fillers
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source $::env(ECO_REPAIR)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# fillers back, supply pins joined, and the wiring checked
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $::env(OUT_DIR)/6_final.v
