# each port of each SRAM gets a leaf of its own, which drives the clock gate of that port's macro clock pin
# and the capture gate of its output registers; the tree builder keeps it and balances behind it, so the
# output registers never clock before the macro and skew cannot eat the half-cycle read. The macro's gate
# stands beside the clock pin, so that the gated wire is short and carries no tree.
source [file join [file dirname [info script]] macro_pins.tcl]

# tie cells beside some cells break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the tree is built on estimates that follow the slow corner's extraction
source $::env(ESTIMATES_TCL)
set block [ord::get_db_block]

# the wrapper's sdlclkp_1 drives 32 registers: the tree is built with the strongest size, which later
# repairs may size down
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
# the macro's gate drives one clock pin of 7 fF
set macro_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    if {![regexp {^(u_\w+)[./]u_macro$} [$macro getName] -> wrapper]} {
        utl::error FLW 981 "macro [$macro getName] is in no SRAM wrapper"
    }
    foreach port {0 1} {
        set gate [$block findInst $wrapper.u_capture_gate$port.u_cell]
        if {$gate eq "NULL"} {
            utl::error FLW 982 "no capture gate $wrapper.u_capture_gate$port"
        }
        $gate swapMaster $gate_master
        set macro_gate [$block findInst $wrapper.u_macro_gate$port.u_cell]
        if {$macro_gate eq "NULL"} {
            utl::error FLW 983 "no macro clock gate $wrapper.u_macro_gate$port"
        }
        $macro_gate swapMaster $macro_gate_master
        set dbu [$block getDbUnitsPerMicron]
        lassign [beside_pin $macro clk$port] gate_x gate_y
        $macro_gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
        $macro_gate setPlacementStatus PLACED
        set_dont_touch [get_nets -of_objects [get_pins $wrapper.u_macro_gate$port.u_cell/GCLK]]
        set pins [get_pins [list [$macro_gate getName]/CLK [$gate getName]/CLK]]

        # the leaf stands halfway between the macro's gate and the capture gate, so that neither wire loses
        # its sharp edge and the capture registers are not held back behind a long wire
        set gate_box [$gate getBBox]
        set distance [expr {(abs([$gate_box xMin] - round($gate_x * $dbu)) + abs([$gate_box yMin] - round($gate_y * $dbu))) / double($dbu)}]
        set location [list [expr {([$gate_box xMin] / double($dbu) + $gate_x) / 2.0}] \
            [expr {([$gate_box yMin] / double($dbu) + $gate_y) / 2.0}]]
        puts [format "leaf of %s port %d: %.0f um between the gates" $wrapper $port $distance]
        set leaf [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins -location $location \
            -buffer_name ${wrapper}_clock_leaf$port -net_name ${wrapper}_clock_leaf$port]
        set_dont_touch $leaf
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    }
}
puts "clock leaves and macro clock gates: [expr {2 * [llength $macros]}] each for [llength $macros] macros"
