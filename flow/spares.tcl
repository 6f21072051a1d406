# spare cells for metal-only fixes: one group per tile of the standard-cell area that holds logic, and extra
# groups over the host registers, the event engine and the output stage
global block pitch keep_out chain_flops domain_of group_cells clock_net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

set group_cells {
    flop0 sdfrtp_1 flop1 sdfrtp_1
    nand0 nand2_1 nand1 nand2_1 nor0 nor2_1 nor1 nor2_1 aoi a21oi_1 oai o21ai_1 mux mux2_1 xor xor2_1
    inv0 inv_2 inv1 inv_2 buffer buf_8 delay0 dlygate4sd3_1 delay1 dlygate4sd3_1
    diode0 diode_2 diode1 diode_2 tie conb_1
}

# keep-out: macros with their halo, the gaps between macros of one row and the bank output strips
set margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set keep_out {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach left $macros {
    foreach right $macros {
        set a [$left getBBox]
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set bottom [expr {max([$a yMin], [$b yMin]) - $margin}]
        set top [expr {min([$a yMax], [$b yMax]) + $margin}]
        if {$gap > 0 && $gap < 4 * $margin + $pitch / 2 && $top > $bottom} {
            lappend keep_out [list [$a xMax] $bottom [$b xMin] $top]
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc kept_out {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# placed logic by tile
set logic {}
set tiles {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[kept_out $x $y]} {
        continue
    }
    lappend logic [list [$inst getName] $x $y]
    set tile [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    dict lappend tiles $tile [list $x $y]
    if {[$master isSequential]} {
        dict incr registers $tile
    }
}

# a tile gets a group if it holds enough cells, or enough registers along a macro's outer edge
set places {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $tile]
    set tile_registers [expr {[dict exists $registers $tile] ? [dict get $registers $tile] : 0}]
    if {[llength $points] < $::env(SPARE_TILE_CELLS) && $tile_registers < $::env(SPARE_TILE_REGISTERS)} {
        continue
    }
    lappend places [list [median [lmap point $points {lindex $point 0}]] \
        [median [lmap point $points {lindex $point 1}]] grid]
}
set grid_groups [llength $places]

# extra groups spread over each unit from west to east
foreach entry $::env(SPARE_UNITS) {
    lassign [split $entry :] unit count
    set points [lsort -integer -index 1 [lmap cell $logic {
        if {![regexp "^${unit}\[./\]" [lindex $cell 0]]} continue
        lrange $cell 1 2
    }]]
    if {![llength $points]} {
        utl::error FLW 940 "no placed cell of $unit"
    }
    set size [expr {int(ceil(double([llength $points]) / $count))}]
    for {set i 0} {$i < $count} {incr i} {
        set chunk [lrange $points [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        lappend places [list [median [lmap point $chunk {lindex $point 0}]] \
            [median [lmap point $chunk {lindex $point 1}]] $unit]
    }
}

# clock domains: each domain's spare flops hang on the net of its clock port, ahead of every gate
set domain_of {}
foreach clock {core_clk host_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set clock_net($clock) [[$block findBTerm [get_full_name $port]] getNet]
}

# scan chains as stitched: the flop that each flop's scan input comes from, through buffers
set chain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [dict exists $domain_of [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend chain_flops [list $x $y $inst]
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the domain of each flop: the one with more registers near the group, and the other one for the second
# flop where it holds at least a quarter of them
proc group_domains {place unit} {
    if {$unit eq "u_host"} {
        return {host_clk host_clk}
    }
    set near {core_clk 0 host_clk 0}
    foreach flop $::chain_flops {
        if {[distance $flop $place] < $::pitch} {
            dict incr near [dict get $::domain_of [[lindex $flop 2] getName]]
        }
    }
    set first [expr {[dict get $near host_clk] > [dict get $near core_clk] ? "host_clk" : "core_clk"}]
    set second [expr {$first eq "core_clk" ? "host_clk" : "core_clk"}]
    if {4 * [dict get $near $second] < [dict get $near $first]} {
        set second $first
    }
    list $first $second
}

# a spare flop goes into the chain just ahead of the nearest stitched flop of its domain, so that no chain
# ends on a spare
proc splice {spare place clock} {
    set best ""
    foreach flop $::chain_flops {
        set inst [lindex $flop 2]
        if {[dict get $::domain_of [$inst getName]] ne $clock || [string match spare_* [$inst getName]]} {
            continue
        }
        set d [distance $flop $place]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    set next_scan [$best findITerm SCD]
    set chain_net [$next_scan getNet]
    $next_scan disconnect
    [$spare findITerm SCD] connect $chain_net
    set output [odb::dbNet_create $::block [$spare getName]_scan]
    [$spare findITerm Q] connect $output
    $next_scan connect $output
    [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
}

set cell_area 0
set library [ord::get_db]
set index 0
set list_file [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $list_file "name\tmaster\tgroup\trole\tdomain\tx_um\ty_um"
foreach place $places {
    lassign $place x y unit
    set prefix [format spare_g%02d $index]
    set one [odb::dbNet_create $block ${prefix}_one]
    set zero [odb::dbNet_create $block ${prefix}_zero]
    set domains [group_domains $place $unit]

    # two rows of cells from the group's place, left for detailed placement to legalize
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set start_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set column_x [list $start_x $start_x]
    set count 0
    foreach {role master_name} $::group_cells {
        set master [$library findMaster sky130_fd_sc_hd__$master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set row [expr {$count % 2}]
        $inst setLocation [lindex $column_x $row] [expr {$row_y + $row * $row_height}]
        lset column_x $row [expr {[lindex $column_x $row] + [$master getWidth]}]
        $inst setPlacementStatus PLACED
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        incr count

        if {$role eq "tie"} {
            [$inst findITerm HI] connect $one
            [$inst findITerm LO] connect $zero
        } elseif {[string match flop* $role]} {
            set clock [lindex $domains [string index $role end]]
            [$inst findITerm CLK] connect $clock_net($clock)
            [$inst findITerm D] connect $zero
            [$inst findITerm RESET_B] connect $one
            splice $inst $place $clock
            dict set domain_of [$inst getName] $clock
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $zero
                }
            }
        }
        if {![string match flop* $role]} {
            $inst setDoNotTouch 1
        }
        puts $list_file [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] $prefix $role \
            [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "-"}] \
            [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
    }
    $one setDoNotTouch 1
    $zero setDoNotTouch 1
    puts [format "spare group %s: %s, %.0f %.0f um, flops on %s" $prefix $unit \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $domains " and "]]
    incr index
}
close $list_file
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
puts [format "spare cells: %d groups (%d on the grid), %d cells, %.0f um2" $index $grid_groups \
    [expr {$index * [llength $group_cells] / 2}] $cell_area]

# chain lengths after the splice, for the scan shift test: each hop may pass buffers and inverters
proc scan_successor {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
                if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set flop [scan_successor [[$block findBTerm "scan_in\[$k\]"] getNet]]
    set length 0
    set domain ""
    while {$flop ne ""} {
        incr length
        set domain [dict get $domain_of [$flop getName]]
        set flop [scan_successor [[$flop findITerm Q] getNet]]
    }
    puts "scan chain $k: $length flops[expr {$domain eq "host_clk" ? ", host domain" : ""}]"
}
