# a place just outside the keep-out of a macro, beside one of its pins, in microns
proc beside_pin {macro pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::env(MACRO_KEEPOUT) halo_x halo_y
    set box [$macro getBBox]
    set pin_box [[$macro findITerm $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    set edges [list \
        [list [expr {$x - $left}] [expr {$left - $halo_x - 8}] $y] \
        [list [expr {$right - $x}] [expr {$right + $halo_x + 2}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - $halo_y - 4}]] \
        [list [expr {$top - $y}] $x [expr {$top + $halo_y + 2}]]]
    lrange [lindex [lsort -real -index 0 $edges] 0] 1 2
}
