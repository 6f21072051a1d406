# channel mute, second step, in a scratch session: every net but the changed ones is held as it is,
# turned into special wiring with its own shapes, so that the router can neither move nor reroute it.
# Only the changed nets are then routed, on the layers that the fix may change; the next step splices
# their wiring into the connected layout.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CONNECTED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set handle [open $::env(CHANGED_NETS)]
while {[gets $handle name] >= 0} {
    dict set changed $name 1
}
close $handle

# nets that the sign-off's extraction reads near the transition limit (the qualification ECO's coupled
# list): new wiring keeps a halo away from them on their own layer, and on the layers next to it for
# those read at or over 1.0 ns, because the capacitance it would add cannot be repaired by a metal-only
# fix. Halos on the next layers for every listed net made a rerouted net take a detour over the limit.
set keep_away [dict create]
set handle [open $::env(KEEP_AWAY)]
while {[gets $handle line] >= 0} {
    if {[llength $line] > 0} {
        dict set keep_away [lindex $line 0] [expr {[lindex $line 1] >= 1.0}]
    }
}
close $handle
set halo [expr {round($::env(KEEP_AWAY_HALO) * [$block getDbUnitsPerMicron])}]
set obstructions 0
set tech [[ord::get_db] getTech]

# held nets
set held 0
set shapes 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes_of_net [odb::new_dbWireShapeItr]
    $shapes_of_net begin $wire
    while {[$shapes_of_net next $shape]} {
        if {[$shape isVia]} {
            set xy [$shape getViaXY]
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] [lindex $xy 0] [lindex $xy 1] NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] [lindex $xy 0] [lindex $xy 1] NONE
            }
        } else {
            # a special wire needs an even width: an odd patch grows by one manufacturing grid step,
            # which only widens an obstacle of this scratch session
            set box [$shape getBox]
            set x1 [expr {[$box xMax] + 5 * ([$box dx] % 2)}]
            set y1 [expr {[$box yMax] + 5 * ([$box dy] % 2)}]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] $x1 $y1 NONE
            set name [string map {\\ ""} [$net getName]]
            if {[dict exists $keep_away $name]} {
                set layer [$shape getTechLayer]
                set levels [list [$layer getRoutingLevel]]
                if {[dict get $keep_away $name]} {
                    lappend levels [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]
                }
                foreach level $levels {
                    set near [$tech findRoutingLayer $level]
                    if {$near ne "NULL"} {
                        odb::dbObstruction_create $block $near [expr {[$box xMin] - $halo}] \
                            [expr {[$box yMin] - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
                        incr obstructions
                    }
                }
            }
        }
        incr shapes
    }
    odb::delete_dbWireShapeItr $shapes_of_net
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "mute fix: $held nets held with $shapes shapes, [dict size $changed] nets to route, $obstructions halos round [dict size $keep_away] nets"

set ::fix_nets [dict keys $changed]
set_routing_layers -signal $::env(FIX_LAYERS)
source $::env(FIX_ROUTE)
write_def $::env(OUT_DEF)
