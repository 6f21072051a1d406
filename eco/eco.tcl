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

# the repair aims 15% under the transition limit, because the sign-off reads most nets up to 13% slower
# than the repair does. A few nets with long parallel runs it reads far slower (58 fF against 41 fF,
# 1.098 ns against 0.762 ns): the coupled pass lists those by the sign-off's kind of extraction.
set_max_transition $::env(REPAIR_TRANSITION) [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] freeze.tcl]

# starting point
remove_fillers
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# a pass on listed nets alone holds every other signal net
set held {}
set listed 0
if {[info exists ::env(NET_LIST)]} {
    set targeted {}
    set channel [open $::env(NET_LIST)]
    foreach line [split [read $channel] \n] {
        if {![llength $line]} {
            continue
        }
        set net [get_nets -quiet [lindex $line 0]]
        if {$net eq ""} {
            utl::error FLW 996 "listed net [lindex $line 0] not found"
        }
        dict set targeted [[sta::sta_to_db_net $net] getName] 1
    }
    close $channel
    set listed [dict size $targeted]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [dict exists $targeted [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "listed nets: $listed repaired, [llength $held] other nets held"
}

# the layout tool may read a listed net under the limit and leave it, so its driver is first made stronger
# by the next size of its kind that has the same pins, and the change is placed and routed
if {$listed} {
    global_route -start_incremental
    set resized 0
    dict for {name flag} $targeted {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__\w+_)(\d+)$} [[$inst getMaster] getName] -> kind size]} {
                continue
            }
            foreach bigger {2 4 8} {
                set master [[ord::get_db] findMaster $kind$bigger]
                if {$bigger > $size && $master ne "NULL"} {
                    puts "listed net $name: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
                    $inst swapMaster $master
                    incr resized
                    break
                }
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
    puts "listed nets: $resized drivers resized"
}

if {![info exists ::env(NET_LIST)] || $listed} {
    source $::env(ECO_REPAIR)
}
foreach net $held {
    $net setDoNotTouch 0
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# fillers back, supply pins joined, and the wiring checked
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $::env(OUT_DIR)/6_final.v
