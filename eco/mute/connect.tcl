# channel mute, first step: the spare cells of the list are taken off their tie nets and wired as the list
# says, and the pins that it moves to new nets leave their old ones. Cells stay as they are. Every net
# whose pins change loses its wires, so that the next step routes exactly these nets.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "\[ERROR\] mute fix: $message"
    exit 1
}

proc find_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $name"
    }
    return $iterm
}

# the list: cell, pin, net and purpose; a net named INSTANCE/PIN is the one that this pin is on in the
# start database, so every such net is looked up before anything changes
set rows {}
set handle [open $::env(SPARE_LIST)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "cell\t*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] cell pin net purpose
    lappend rows [list $cell $pin $net $purpose]
}
close $handle

set start_net [dict create]
foreach row $rows {
    set net [lindex $row 2]
    if {[string first / $net] > 0 && ![dict exists $start_net $net]} {
        set slash [string last / $net]
        set iterm [find_iterm [string range $net 0 [expr {$slash - 1}]] [string range $net [expr {$slash + 1}] end]]
        if {[$iterm getNet] eq "NULL"} {
            fail "$net is on no net"
        }
        dict set start_net $net [$iterm getNet]
    }
}

# the enable that the list moves must drive the AND gates of all 32 stream data bits, or the inverter to
# the NOR gates of the others, and nothing else
set enable_driver [$block findInst rebuffer5320]
if {$enable_driver eq "NULL"} {
    fail "no driver rebuffer5320 of the stream data enable"
}
set enable_net [[$enable_driver findITerm Y] getNet]
set enabled 0
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set gate [$iterm getInst]
    set loads [list $gate]
    if {[string match *__inv_* [[$gate getMaster] getName]]} {
        set loads {}
        foreach next [[[$gate findITerm Y] getNet] getITerms] {
            if {![$next isOutputSignal]} {
                lappend loads [$next getInst]
            }
        }
    }
    foreach load $loads {
        set data [[$load getMaster] getName]
        set flops {}
        foreach term [$load getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                foreach next [[$term getNet] getITerms] {
                    if {![$next isOutputSignal]} {
                        lappend flops [string map {\\ ""} [[$next getInst] getName]]
                    }
                }
            }
        }
        if {(![string match *__and2_* $data] && ![string match *__nor2b_* $data]) || [llength $flops] != 1 \
            || ![string match {u_output.m_axis_tdata\[*\]$_DFF_PP0_} [lindex $flops 0]]} {
            fail "the stream data enable also drives [$load getName] ($data, to $flops)"
        }
        incr enabled
    }
}
if {$enabled != 32} {
    fail "the stream data enable reaches $enabled data bits, not 32"
}

# the gate's loads, but for the scan chain, take the muted gate
set gate_net [[find_iterm "u_channel_mux.gate_marker\[21\]\$_DFF_PP0_" Q] getNet]
set gate_rows {}
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
        continue
    }
    lappend gate_rows [list [[$iterm getInst] getName] $pin mute_gate "gate load"]
}
if {[llength $gate_rows] == 0} {
    fail "the gate has no functional load"
}

# rewiring; a tie net that a spare pin leaves and every net that gains or loses a pin are changed
set changed [dict create]
set used {}
foreach row [concat $rows $gate_rows] {
    lassign $row cell pin net purpose
    set iterm [find_iterm $cell $pin]
    if {[dict exists $start_net $net]} {
        set target [dict get $start_net $net]
    } else {
        set target [$block findNet $net]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $net]
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $target} {
        if {[string match spare_* $cell] && ![$iterm isOutputSignal] && ![string match spare_*_zero [$old getName]] \
            && ![string match spare_*_one [$old getName]]} {
            fail "spare pin $cell/$pin is on [$old getName], not on its tie net"
        }
        if {[string match spare_* $cell] && [$iterm isOutputSignal]} {
            fail "spare output $cell/$pin already drives [$old getName]"
        }
        dict set changed [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    if {$old ne $target} {
        $iterm connect $target
        dict set changed [$target getName] 1
    }
    if {[string match spare_* $cell]} {
        lappend used [list $cell $pin [$target getName] $purpose]
    }
}

# the spare flops' scan outputs keep their chains: a flop's output net gains loads
foreach row $used {
    lassign $row cell pin net purpose
    if {[$block findNet $net] eq "NULL"} {
        fail "net $net vanished"
    }
}

# new and changed nets lose their wires; a spare pin left on its tie net keeps it
set count 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        fail "the fix changes the special net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr count
}

set handle [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $handle $name
}
close $handle
set handle [open $::env(SPARES_USED) w]
puts $handle "spare\tpin\tnet\tpurpose"
foreach row $used {
    puts $handle [join $row "\t"]
}
close $handle
puts "mute fix: [llength $used] spare pins wired, $enabled data bits behind the moved enable driver, [llength $gate_rows] gate loads moved, $count nets changed"
write_def $::env(OUT_DEF)
