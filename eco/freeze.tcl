# the clock network, macros, taps and spare cells of a routed layout are held by a repair pass on it;
# sourced after the design is read, it leaves block, frozen_cells and locked for the pass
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

# the frozen cells and the spare cells keep their places: dont_touch alone lets legalization shift a clock
# buffer beside a new cell, which the frozen check counts as a change of the tree
set locked {}
foreach name [lsort -unique $frozen_cells] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
puts "locked: [llength $locked] cells of the clock network and the spares ($spares spare cells)"
