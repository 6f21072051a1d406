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

# the AND gate of each stream data bit: its input that is not the sample takes the data enable
set data_rows {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "u_output.m_axis_tdata\[$bit\]\$_DFF_PP0_"]
    if {$flop eq "NULL"} {
        fail "no register of stream data bit $bit"
    }
    # an AND gate takes the enable, a NOR gate with one inverted input the inverted enable
    set gate [[[$flop findITerm D] getNet] getFirstOutput]
    if {$gate eq "NULL"} {
        fail "stream data bit $bit has no driver"
    }
    set gate [$gate getInst]
    switch -glob [[$gate getMaster] getName] {
        *__and2_* {
            set enable_net mute_data_enable
        }
        *__nor2b_* {
            set enable_net mute_data_enable_n
        }
        default {
            fail "stream data bit $bit is driven by [[$gate getMaster] getName]"
        }
    }
    set enable {}
    foreach pin {A B B_N} {
        if {[$gate findITerm $pin] eq "NULL"} {
            continue
        }
        set driver [[[$gate findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match u_multiplier.* [[$driver getInst] getName]]} {
            lappend enable $pin
        }
    }
    if {[llength $enable] != 1} {
        fail "the AND gate [$gate getName] of stream data bit $bit has no single enable input"
    }
    lappend data_rows [list [$gate getName] [lindex $enable 0] $enable_net "stream data bit $bit enable"]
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
foreach row [concat $rows $data_rows $gate_rows] {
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
puts "mute fix: [llength $used] spare pins wired, [llength $data_rows] data enables and [llength $gate_rows] gate loads moved, $count nets changed"
write_def $::env(OUT_DEF)
