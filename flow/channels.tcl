# macro channels: track reserve in the east gaps, bank output registers at the dout1 edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keep_x [expr {round($halo_x * $dbu)}]
set keep_y [expr {round($halo_y * $dbu)}]

# the port 1 address runs down the east gap of each bank to pins on its east and outer edges,
# so the placer leaves most of a 20 um strip there to the router
set strip [expr {20 * $dbu}]
foreach inst [$block getInsts] {
    if {![regexp {^u_bank[0-7][./]u_macro$} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $keep_x}] [expr {[$box yMin] - $keep_y}] \
        [expr {[$box xMax] + $keep_x + $strip}] [expr {[$box yMax] + $keep_y}]]
    $blockage setMaxDensity 25
}

# registers that dout1 reaches through at most two cells
proc output_registers {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set inst [$sink getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "BLOCK"} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$sink getMTerm] getName] in {D SCD DE}} {
                        dict set found [$inst getName] $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict values $found
}

foreach inst [$block getInsts] {
    if {![regexp {^u_bank([0-7])[./]u_macro$} [$inst getName] -> bank]} {
        continue
    }
    set registers [output_registers $inst]
    if {![llength $registers]} {
        utl::warn FLW 931 "no output register found behind [$inst getName]"
        continue
    }

    # a strip along the dout1 pins, deep enough to hold the registers at half density
    set left [[$inst getBBox] xMax]
    set right [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]]} {
            set left [expr {min($left, [[$iterm getBBox] xMin])}]
            set right [expr {max($right, [[$iterm getBBox] xMax])}]
        }
    }
    set register_area 0
    foreach register $registers {
        set master [$register getMaster]
        incr register_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows [expr {max(3, int(ceil(2.0 * $register_area / ($right - $left) / $row_height)))}]
    set depth [expr {$rows * $row_height}]
    set core_bottom [[$block getCoreArea] yMin]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[[$inst getBBox] yMax] + $keep_y}]
        set bottom [expr {$core_bottom + int(ceil(double($edge - $core_bottom) / $row_height)) * $row_height}]
    } else {
        set edge [expr {[[$inst getBBox] yMin] - $keep_y}]
        set bottom [expr {$core_bottom + int(floor(double($edge - $core_bottom) / $row_height)) * $row_height - $depth}]
    }
    set region [odb::dbRegion_create $block bank${bank}_output]
    odb::dbBox_create $region $left $bottom $right [expr {$bottom + $depth}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region bank${bank}_output]
    foreach register $registers {
        $group addInst $register
    }
    puts "bank $bank: [llength $registers] output registers in $rows rows at the dout1 edge"
}
