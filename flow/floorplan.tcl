# outline: four macros and five gaps wide, high enough for the utilization target
source [file join [file dirname [info script]] scan_map.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# areas in um2, flip-flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macro_keepout_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_keepout_area [expr {$macro_keepout_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
        set macro_width [expr {max($macro_width, $width)}]
        continue
    }
    set twin [scan_master $master]
    if {$twin ne ""} {
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
if {$macro_width == 0.0} {
    utl::error FLW 901 "no macro found in the netlist"
}

# taps take one site in every 2 x 14 um of each row
set tap_share [expr {$site_width / 28.0}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_width [expr {4 * $macro_width + 5 * $::env(MACRO_GAP)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_keepout_area) / ($utilization - $tap_share)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
# the outline was frozen with the RTL: its rows stay, and the share that the netlist takes of them is printed
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    puts [format "outline: the netlist alone would take %d rows at %.0f%%; the frozen outline keeps %d" \
        [expr {round($core_height / $row_height)}] [expr {$utilization * 100}] $::env(CORE_ROWS)]
    set core_height [expr {$::env(CORE_ROWS) * $row_height}]
}

set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die aspect %.2f" \
    $cell_area $macro_area $core_width $core_height $aspect]
if {$aspect > 2.0} {
    utl::error FLW 902 "the die is more than 2:1 ($aspect)"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
