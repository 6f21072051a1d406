set corner $::env(CORNER)
set sdc_file [file normalize $::env(SDC_FILE)]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

proc fail {message} {
    puts "handoff_sdc: $message"
    exit 1
}

# inputs
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF_FILE) $sdc_file] $spef_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "input missing: $file"
    }
}

# routed layout at one corner, parasitics before the constraints, as in sign-off
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
if {$spef_file ne ""} {
    read_spef $spef_file
}

# the port delays and the files sourced are recorded with the line that gave them, so that each line can be
# written again with numbers in place of the reference pin
namespace eval handoff {
    variable calls {}
    variable sourced {}
    variable exempt {}
    variable problems {}
}

proc handoff::caller {} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source"} {
        return ""
    }
    list [file normalize [dict get $frame file]] [dict get $frame line]
}

proc handoff::ports_in {objects} {
    lmap object $objects {
        if {![sta::is_object $object]} continue
        switch [sta::object_type $object] {
            Port {}
            Pin { if {![$object is_top_level_port]} continue }
            default continue
        }
        get_full_name $object
    }
}

# the timer's own SDC procedures read the calling frames as lists, so the wrappers pass their arguments on
# with linsert rather than {*}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
        set place [handoff::caller]
        if {$place eq ""} {
            lappend handoff::problems "%1$s called from a proc: write one port delay per line"
        } elseif {[dict exists $handoff::calls $place]} {
            lappend handoff::problems "%1$s at [join $place :] runs more than once: write one port delay per line"
        }
        dict set handoff::calls $place [list %1$s $args]
        uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
    } $command]
}

rename ::set_max_delay ::handoff::real_set_max_delay
proc ::set_max_delay {args} {
    foreach option {-from -to} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} {
            lappend handoff::exempt {*}[handoff::ports_in [lindex $args $at+1]]
        }
    }
    uplevel 1 [linsert $args 0 ::handoff::real_set_max_delay]
}

rename ::set_case_analysis ::handoff::real_set_case_analysis
proc ::set_case_analysis {args} {
    lappend handoff::exempt {*}[handoff::ports_in [lindex $args end]]
    uplevel 1 [linsert $args 0 ::handoff::real_set_case_analysis]
}

rename ::source ::handoff::real_source
proc ::source {args} {
    set place [handoff::caller]
    if {$place ne ""} {
        dict set handoff::sourced $place [file normalize [lindex $args end]]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_source]
}

# the mode as the sign-off reads it
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
rename ::source {}
rename ::handoff::real_source ::source
foreach message $handoff::problems {
    puts "handoff_sdc: $message"
}
if {[llength $handoff::problems]} {
    exit 1
}

# clock arrival at a reference pin, from the clock's rising edge. The timer takes the late arrival for a -max
# delay and the early one for a -min delay, at outputs as well as at inputs.
proc reference_arrival {clock pin side} {
    set name [get_full_name $pin]
    set reaching [lmap reached [get_property $pin clocks] { get_name $reached }]
    if {$reaching ne [list $clock]} {
        fail "$clock does not reach the reference pin $name alone (clocks there: [join $reaching {, }])"
    }
    set arrival [get_property $pin arrival_${side}_rise]
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    expr {$arrival - $edge}
}

# the object list of a delay line, as written
proc objects_text {text} {
    set text [string trimright $text]
    if {[string index $text end] eq "\]"} {
        set depth 0
        for {set at [expr {[string length $text] - 1}]} {$at >= 0} {incr at -1} {
            switch -- [string index $text $at] {
                "\]" { incr depth }
                "\[" { incr depth -1 }
            }
            if {$depth == 0} {
                return [string range $text $at end]
            }
        }
        return ""
    }
    lindex [regexp -inline {\S+$} $text] 0
}

# whether the object list as written names the objects that the command was given
proc same_objects {text given} {
    if {$text eq "" || [string first "\$" $text] >= 0 || [catch {uplevel #0 [list subst $text]} found]} {
        return 0
    }
    set names {}
    foreach list [list $found $given] {
        lappend names [lsort [lmap object $list { expr {[sta::is_object $object] ? [get_full_name $object] : $object} }]]
    }
    expr {[lindex $names 0] eq [lindex $names 1]}
}

# one delay command as numbers: -clock, -max and -min, without a reference pin
proc resolved_lines {command arguments text} {
    set clock ""
    set pin ""
    set sides {}
    set flags {}
    set positional {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -clock {
                set clock [lindex $arguments [incr at]]
                if {[sta::is_object $clock]} {
                    set clock [get_name $clock]
                }
            }
            -reference_pin { set pin [lindex $arguments [incr at]] }
            -max - -min { lappend sides [string range $word 1 end] }
            -clock_fall { fail "$command with -clock_fall is not resolved: [string trim $text]" }
            -rise - -fall - -add_delay - -source_latency_included - -network_latency_included { lappend flags $word }
            default { lappend positional $word }
        }
    }
    set objects [objects_text $text]
    if {[llength $positional] != 2 || ![same_objects $objects [lindex $positional 1]]} {
        fail "cannot find the delay and the ports in: [string trim $text]"
    }
    set value [lindex $positional 0]
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set values {}
    foreach side $sides {
        set offset 0.0
        if {$pin ne ""} {
            set offset [reference_arrival $clock $pin $side]
        }
        dict set values $side [format %.4f [expr {$value + $sign * $offset}]]
    }
    set head [concat $command [expr {$clock eq "" ? {} : [list -clock $clock]}] $flags]
    if {[llength $sides] == 2 && [dict get $values max] == [dict get $values min]} {
        return [list "$head [dict get $values max] $objects"]
    }
    lmap side $sides { string cat "$head -$side [dict get $values $side] " $objects }
}

# comment written where a clock's mean arrival was asked for
proc reference_comment {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$clock has no register to count its port budgets from, so its delays stay unresolved"
    }
    set pin [lindex $words $at+1]
    set early [format %.4f [reference_arrival $clock $pin min]]
    set late [format %.4f [reference_arrival $clock $pin max]]
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    list "# $clock reaches [get_full_name $pin], the register nearest its mean arrival, $early ns (min) to $late ns (max)" \
        "# after the edge at $source at $::corner. Inputs add that arrival to their budgets and outputs subtract it."
}

# one file's commands, each with the line it starts on
proc commands_of {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set commands {}
    set text ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            set first $number
            set text $line
        } else {
            append text "\n" $line
        }
        if {[info complete "$text\n"] && ![regexp {\\$} $text]} {
            lappend commands $first $text
            set text ""
        }
    }
    return $commands
}

# the text of a file with sourced constraint files in place and every port delay as numbers
proc written {file} {
    set out {}
    foreach {number text} [commands_of $file] {
        set place [list $file $number]
        if {[dict exists $handoff::sourced $place]} {
            set target [dict get $handoff::sourced $place]
            if {[file extension $target] eq ".sdc"} {
                if {[llength $out] && [lindex $out end] ne ""} {
                    lappend out ""
                }
                lappend out {*}[written $target]
            }
        } elseif {[dict exists $handoff::calls $place]} {
            lassign [dict get $handoff::calls $place] command arguments
            lappend out {*}[resolved_lines $command $arguments $text]
        } elseif {[regexp {\m(?:at_mean_arrival|mean_clock_arrival)\M\s+(\S+?)\]} $text -> clock]} {
            lappend out {*}[reference_comment $clock]
        } else {
            lappend out $text
        }
    }
    return $out
}

set lines [written $sdc_file]

# what a plain timer can't read, or a port that lost its budget
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {\$|^\s*source\M|-reference_pin|\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
        fail "written line $number still needs the sign-off's procedures or a Tcl variable: $line"
    }
}
set covered {}
foreach clock [all_clocks] {
    lappend handoff::exempt {*}[handoff::ports_in [get_property $clock sources]]
}
foreach port $handoff::exempt {
    dict set covered $port 1
}
dict for {place call} $handoff::calls {
    foreach port [handoff::ports_in [lindex [lindex $call 1] end]] {
        dict set covered $port 1
    }
}
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output inout} && ![dict exists $covered [get_full_name $port]]} {
        lappend missing [get_full_name $port]
    }
}
if {[llength $missing]} {
    fail "ports without a port delay, a path delay or a case analysis: [join [lsort -dictionary $missing] {, }]"
}

set out_file $::env(OUT_SDC)
set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff_sdc: wrote $out_file, [llength [dict keys $handoff::calls]] delay lines resolved at $corner"
