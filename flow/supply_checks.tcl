# every supply pin of every instance on its net, and each net in one piece
set block [ord::get_db_block]
set open 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} {
                utl::warn FLW 942 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$open} {
    utl::error FLW 943 "$open supply pins are unconnected"
}
foreach name {vccd1 vssd1} {
    if {$unplaced} {
        check_power_grid -net $name -floorplanning
    } else {
        check_power_grid -net $name
    }
}
