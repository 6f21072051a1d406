# limits in ns: SKEW_LIMIT on the spread of each clock over its registers, DOMAIN_LIMIT on the difference of
# the two trees' mean latencies where the domains meet; no SRAM output register may clock before its macro
set skew_limit $::env(SKEW_LIMIT)
set domain_limit $::env(DOMAIN_LIMIT)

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
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set ::macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend ::macro_masters [$master getName]
        }
    }
}
proc is_macro {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}
}
proc latency {pin} {
    get_property $pin arrival_max_rise
}
proc clock_of {pin} {
    lmap one [get_property $pin clocks] {get_name $one}
}

# registers clocked apart for pin timing (OFFSET_REGISTERS, instance patterns) are left out of the limits
# and listed on their own
set offset_patterns [expr {[info exists ::env(OFFSET_REGISTERS)] ? $::env(OFFSET_REGISTERS) : {}}]
proc clocked_apart {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $::offset_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set report [open $::env(REPORT) w]
set failed 0
set extremes {}
proc judge {report name value limit} {
    upvar failed failed
    set verdict pass
    if {$value > $limit} {
        set verdict FAIL
        incr failed
    }
    puts $report [format "%-48s %8.3f ns  limit %6.3f  %s" $name $value $limit $verdict]
}

# every sink of each clock
set sinks {}
set apart {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[clocked_apart $pin]} {
        lappend apart [format "%-10s %8.3f  %s" [join [clock_of $pin]] [latency $pin] [get_full_name $pin]]
        continue
    }
    foreach clock [clock_of $pin] {
        dict lappend sinks $clock $pin
    }
}
if {[llength $offset_patterns] && ![llength $apart]} {
    error "no register matches OFFSET_REGISTERS ($offset_patterns)"
}
puts $report [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock [lsort [dict keys $sinks]] {
    set values {registers {} macros {}}
    foreach pin [dict get $sinks $clock] {
        dict lappend values [expr {[is_macro $pin] ? "macros" : "registers"}] [latency $pin]
    }
    dict for {kind found} $values {
        if {![llength $found]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$found]
        set high [tcl::mathfunc::max {*}$found]
        set mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
        puts $report [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $found] $low $mean $high \
            [expr {$high - $low}]]
        if {$kind eq "registers"} {
            dict set spread $clock [expr {$high - $low}]
            dict set extremes $clock [list $low $high]
        }
    }
}
puts $report ""

# the earliest and latest registers of each clock
foreach clock [dict keys $extremes] {
    set ranked [lsort -real -index 0 [lmap pin [dict get $sinks $clock] {
        if {[is_macro $pin]} continue
        list [latency $pin] [get_full_name $pin]
    }]]
    foreach row [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts $report [format "%-10s %8.3f  %s" $clock {*}$row]
    }
}
puts $report ""
if {[llength $apart]} {
    puts $report "clocked apart for pin timing, outside the limits:"
    puts $report [join $apart \n]
    puts $report ""
}
dict for {clock value} $spread {
    judge $report "skew of $clock at its registers" $value $skew_limit
}

# the registers' clock pins behind a clock pin, through the buffers and inverters that the tree put there
proc clock_sinks {driver} {
    set sinks {}
    set drivers [list $driver]
    while {[llength $drivers]} {
        set drivers [lassign $drivers pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# each port of each SRAM against the registers behind its capture gate: how far a register clocks before
# the macro's clock pin of that port
foreach inst [$block getInsts] {
    if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
        continue
    }
    foreach port {0 1} {
        set macro_latency [latency [get_pins [$inst getName]/clk$port]]
        set registers [clock_sinks [get_pins $wrapper.u_capture_gate$port.u_cell/GCLK]]
        if {![llength $registers]} {
            error "no output register found behind $wrapper.u_capture_gate$port"
        }
        set lead [tcl::mathfunc::max {*}[lmap pin $registers {expr {$macro_latency - [latency $pin]}}]]
        judge $report "$wrapper port $port registers lead clk$port" $lead 0.0
    }
}

# host and core trees at the registers that capture from the other domain
set crossing {}
set ends {}
foreach {from to} {host_clk core_clk core_clk host_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_full_name [$path pin]]
    }
}

# path ends do not outlive the next timing query, so the cells are found once the list is complete
foreach end [lsort -unique $ends] {
    # an output port can end such a path too
    set end_pin [get_pins -quiet $end]
    if {$end_pin eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock == 1"] {
        if {[clocked_apart $pin]} {
            continue
        }
        foreach clock [clock_of $pin] {
            dict set crossing $clock [get_full_name $pin] [latency $pin]
        }
    }
}
foreach clock {core_clk host_clk} {
    if {![dict exists $crossing $clock]} {
        error "no $clock register where the domains meet"
    }
    set values [dict values [dict get $crossing $clock]]
    set domain_mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-48s %8.3f ns  at %d registers" "mean latency of $clock where the domains meet" \
        $domain_mean($clock) [llength $values]]
}
judge $report "core_clk less host_clk there" [expr {abs($domain_mean(core_clk) - $domain_mean(host_clk))}] $domain_limit
close $report

set text [read [set channel [open $::env(REPORT)]]]
close $channel
puts $text
if {$failed} {
    puts "clock report: $failed limits exceeded"
    exit 1
}
