# macro rows: banks 0-3 south (R0), banks 4-7 north (MX), event table and weight memory at the ends of the band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set channel [expr {round($::env(OUTER_CHANNEL) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# x and y on the site grid of the core
proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

set placed 0
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set south_y [expr {[$core yMin] + $channel}]
    set north_y [expr {[$core yMax] - $channel - $height}]
    if {[regexp {^u_bank([0-7])[./]u_macro$} $name -> bank]} {
        set column [expr {$bank % 4}]
        set x [expr {[$core xMin] + $gap + $column * ($width + $gap)}]
        if {$bank < 4} {
            set y $south_y
            set orient R0
        } else {
            set y $north_y
            set orient MX
        }
    } elseif {[regexp {^u_(event|weight)[./]u_macro$} $name -> role]} {
        set band_middle [expr {($south_y + $height + $north_y) / 2}]
        set y [expr {$band_middle - $height / 2}]
        set orient R0
        if {$role eq "event"} {
            set x [expr {[$core xMin] + $gap}]
        } else {
            set x [expr {[$core xMax] - $gap - $width}]
        }
    } else {
        utl::error FLW 921 "macro $name has no place in the floorplan"
    }
    $inst setOrient $orient
    $inst setLocation [snap $x [$core xMin] $site_width] [snap $y [$core yMin] $row_height]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 10} {
    utl::error FLW 922 "expected ten macros, found $placed"
}

# legality: inside the core, on the manufacturing grid, unrotated, apart by their keep-out
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keep_x [expr {round($halo_x * $dbu)}]
set keep_y [expr {round($halo_y * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 923 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 924 "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        utl::error FLW 925 "macro $name is rotated ([$inst getOrient])"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] + 2 * $keep_x && [$obox xMin] < [$box xMax] + 2 * $keep_x
            && [$box yMin] < [$obox yMax] + 2 * $keep_y && [$obox yMin] < [$box yMax] + 2 * $keep_y} {
            utl::error FLW 926 "macros $name and [$other getName] overlap or share a keep-out"
        }
    }
}
puts "macros: $placed placed"
