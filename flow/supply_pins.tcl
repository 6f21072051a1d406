# block supply pins: the met5 straps nearest the north and south edges
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $met5 && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box yMin] $box]
            }
        }
    }
    if {[llength $straps] < 2} {
        utl::error FLW 941 "net $name has fewer than two met5 straps"
    }
    set straps [lsort -integer -index 0 $straps]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach end [list [lindex $straps 0 1] [lindex $straps end 1]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$end xMin] [$end yMin] [$end xMax] [$end yMax]
        $pin setPlacementStatus FIRM
    }
}

source [file join [file dirname [info script]] supply_checks.tcl]
