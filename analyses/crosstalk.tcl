set out $::env(OUT_PREFIX)
set view $::env(VIEW)
set path_count 5
if {$view ni {single bound clock}} {
    puts "crosstalk: VIEW must be single, bound or clock, not '$view'"
    exit 1
}

# inputs
set missing 0
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)] \
        [expr {$view eq "single" ? {} : [list $::env(SPEF_LATE_FILE) $::env(SPEF_EARLY_FILE)]}]] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "crosstalk: input missing: $file"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# routed layout at one corner in one mode, parasitics read before the constraints, as in sign-off
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# the sign-off's view counts each coupling capacitance once, to ground. The bound lets late arrivals see
# every neighbour switch against them (coupling to other nets doubled) and early ones every neighbour switch
# with them (coupling to other nets removed); the clock view does that on the clock nets alone. The copies
# are written beforehand, because a coupling factor of zero would also drop a net's coupling to itself.
if {$view eq "single"} {
    read_spef $::env(SPEF_FILE)
} else {
    read_spef -max $::env(SPEF_LATE_FILE)
    read_spef -min $::env(SPEF_EARLY_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set sta_crpr_enabled 1

set table [open $out.tsv w]
file delete $out.txt

proc nanoseconds {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# the launching register's clock pin, or the input port, of a path
proc launch_of {end} {
    set port ""
    foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port] && [get_property [get_ports [get_full_name $pin]] direction] eq "input"} {
            set port $pin
        }
        if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    if {$port eq ""} {
        return ""
    }
    return [get_full_name $port]
}

# worst slack, total negative slack and failing endpoints of each check
proc summarize {view} {
    global table path_count out
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + [$end slack]}]
        }
        set worst ""
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts "crosstalk: no $check path"
            exit 1
        }
        puts $table [join [list slack $view $check [nanoseconds [$worst slack]] [nanoseconds $total] [llength $ends] \
            [launch_of $worst] [get_full_name [$worst pin]]] \t]
        report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -format json \
            -fields {net cap slew} > $out.$check.json
        report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {net cap slew} \
            -digits 4 >> $out.txt
    }
}

# clock arrivals, early and late, at the registers on port paths and where the domains meet
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            lappend found [get_full_name $clock_pin]
        }
    }
    lsort -unique $found
}

proc arrivals {view kind names} {
    global table
    foreach name $names {
        set pin [get_pins $name]
        foreach clock [get_property $pin clocks] {
            puts $table [join [list arrival $view $kind [get_name $clock] $name \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
        }
    }
}

set clock_ports [lmap clock [all_clocks] {
    set sources [get_property $clock sources]
    if {$sources eq ""} continue
    get_full_name $sources
}]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [$end pin]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set launch [get_pins -quiet [launch_of $end]]
    if {$launch ne ""} {
        lappend port_pins $launch
    }
}
set port_registers [clock_pins_of [lmap pin $port_pins {
    if {[$pin is_top_level_port]} continue
    set pin
}]]

set crossing_ends {}
foreach {from to} {host_clk core_clk core_clk host_clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$end pin]
        if {![$pin is_top_level_port]} {
            lappend crossing_ends $pin
        }
    }
}
set crossing_registers [clock_pins_of $crossing_ends]
if {![llength $port_registers] || ![llength $crossing_registers]} {
    puts "crosstalk: no port or crossing registers found"
    exit 1
}

summarize $view
arrivals $view port $port_registers
arrivals $view crossing $crossing_registers

close $table
puts "crosstalk: done"
