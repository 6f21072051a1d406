# nets over their transition limit and hold ends under zero, on one corner's extracted parasitics
file delete -force $::env(REPORT)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# half the perimeter of the box round the net's pins
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    if {![llength $xs]} {
        return 0.0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# hold ends under zero, in the mode as constrained
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 -unique_paths_to_endpoint] {
    lappend ends [list [get_property $path slack] [get_full_name [$path pin]] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}
set slacks [format "worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]

# limits, drivers and case analysis as the timer holds them
set constraints $::env(REPORT).sdc
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
file delete $constraints
set design_limit ""
set port_limits {}
set port_drivers {}
set cases {}
foreach line $lines {
    if {[regexp {^set_max_transition (\S+) \[current_design\]$} $line -> value]} {
        set design_limit $value
    } elseif {[regexp {^set_max_transition (\S+) (\[get_ports \{[^\}]*\}\])$} $line -> value objects]} {
        foreach port [subst $objects] {
            dict set port_limits [get_full_name $port] $value
        }
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*(\[get_ports \{[^\}]*\}\])$} $line -> cell pin objects]} {
        foreach port [subst $objects] {
            dict set port_drivers [get_full_name $port] $cell/$pin
        }
    } elseif {[regexp {^set_case_analysis (\S+) (\[get_(ports|pins) \{[^\}]*\}\])$} $line -> value objects]} {
        lappend cases [subst $objects] $value
    } elseif {[regexp {^(set_max_transition|set_driving_cell|set_case_analysis|set_logic)} $line]} {
        error "cannot read this constraint back: $line"
    }
}
if {$design_limit eq ""} {
    error "the constraints set no transition limit for the design"
}

# transition limits of the Liberty views: each pin's own or its bus's, and the library's default, which
# the timer applies to outputs only
set lib_limits {}
set lib_defaults {}
foreach lib $::env(LIB_FILES) {
    set channel [open $lib]
    set groups {}
    set default ""
    while {[gets $channel line] >= 0} {
        set opened [regexp -all {\{} $line]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
            regsub {\[\d+:\d+\]$} $name "" name
            lappend groups [list $group $name]
            incr opened -1
            if {$group eq "cell"} {
                set cell $name
                dict set lib_defaults $cell $default
            }
        }
        for {} {$opened > 0} {incr opened -1} {
            lappend groups {}
        }
        if {[regexp {^\s*default_max_transition\s*:\s*([-+.0-9eE]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*max_transition\s*:\s*([-+.0-9eE]+)} $line -> value]} {
            lassign [lindex $groups end] group name
            if {$group ni {pin bus}} {
                error "$lib: max_transition outside a pin: $line"
            }
            dict set lib_limits $cell/$name $value
        }
        set groups [lrange $groups 0 end-[regexp -all {\}} $line]]
    }
    close $channel
    if {![dict size $lib_defaults]} {
        error "$lib: no cell read"
    }
}

# held nets: the constant, the pins and the case analysis that holds them
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output tristate bidirect}} {
        lappend pins [sta::get_port_pin_error port $port]
    }
}
set constants {}
foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        dict set constants $pin $value
    }
}

# The layout tool's timer gives a held net no slew from its driver, where the sign-off's times it as if it
# switched, so each case analysis is lifted in turn before any slew is read.
set held {}
foreach {objects value} $cases {
    unset_case_analysis $objects
    set names [join [lmap object $objects {get_full_name $object}] ,]
    dict for {pin constant} $constants {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            dict set held $pin $names=$value
            dict unset constants $pin
        }
    }
}

# every pin and port against the tighter of the SDC's and Liberty's limits; a port takes its driving cell's
set nets {}
set pins_over 0
set held_over 0
foreach pin $pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no slew at [get_full_name $pin]: '$rise' '$fall'"
    }
    set slew [expr {max($rise, $fall)}]

    set limit $design_limit
    set cell ""
    set output 1
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        if {[dict exists $port_limits $name]} {
            set limit [expr {min($limit, [dict get $port_limits $name])}]
        }
        if {[dict exists $port_drivers $name]} {
            lassign [split [dict get $port_drivers $name] /] cell port_name
        }
    } else {
        set port [$pin liberty_port]
        if {$port eq "NULL"} {
            error "no Liberty view for [get_full_name $pin]"
        }
        set cell [[$port cell] name]
        set port_name [$port name]
        set output [expr {[get_property $pin direction] in {output tristate bidirect}}]
    }
    if {$cell ne ""} {
        if {![dict exists $lib_defaults $cell]} {
            error "no Liberty view for $cell"
        }
        regsub {\[\d+\]$} $port_name "" bus_name
        if {[dict exists $lib_limits $cell/$port_name]} {
            set limit [expr {min($limit, [dict get $lib_limits $cell/$port_name])}]
        } elseif {[dict exists $lib_limits $cell/$bus_name]} {
            set limit [expr {min($limit, [dict get $lib_limits $cell/$bus_name])}]
        } elseif {$output && [dict get $lib_defaults $cell] ne ""} {
            set limit [expr {min($limit, [dict get $lib_defaults $cell])}]
        }
    }
    if {$slew <= $limit} {
        continue
    }

    incr pins_over
    set case "-"
    if {[dict exists $held $pin]} {
        set case [dict get $held $pin]
        incr held_over
    }
    set net [get_nets -quiet -of_objects $pin]
    set name [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $slew} {
        dict set nets $name [list $slew $limit $case]
    }
}

# report
set report [open $::env(REPORT).part w]
set held_nets 0
dict for {name row} $nets {
    if {[lindex $row 2] ne "-"} {
        incr held_nets
    }
}
puts $report "transition limit [format %.3f $design_limit] ns from the constraints, or the Liberty view's where tighter"
puts $report "pins over their limit: $pins_over ($held_over held by case analysis)"
puts $report "nets over their limit: [dict size $nets] ($held_nets held by case analysis)"
puts $report [format "%-44s %8s %8s %-32s %6s %8s %-6s %s" net slew_ns limit_ns driver fanout span_um kind case]
foreach name [lsort -command {apply {{a b} {upvar nets nets; expr {[lindex [dict get $nets $b] 0] > [lindex [dict get $nets $a] 0] ? 1 : -1}}}} [dict keys $nets]] {
    lassign [dict get $nets $name] slew limit case
    set net [get_nets -quiet $name]
    set cell -
    set fanout 0
    set span 0.0
    set kind signal
    if {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set db_net [sta::sta_to_db_net $net]
        set span [pin_span $db_net]
        set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    }
    puts $report [format "%-44s %8.3f %8.3f %-32s %6d %8.0f %-6s %s" $name $slew $limit $cell $fanout $span $kind $case]
}
puts $report ""

puts $report $slacks
puts $report "hold ends under zero: [llength $ends]"
foreach end [lsort -real -index 0 $ends] {
    puts $report [format "%8.3f  %-60s %s to %s" {*}$end]
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts [read [set channel [open $::env(REPORT)]]]
close $channel
