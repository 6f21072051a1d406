# the host tree is much smaller than the core tree, so its root gets a chain of clock buffers until its
# mean latency at the registers that capture from the other domain is that of the core tree there

proc crossing_pins {from to} {
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_full_name [$path pin]]
    }
    set pins {}
    foreach end [lsort -unique $ends] {
        # an output port can end such a path too
        set end_pin [get_pins -quiet $end]
        if {$end_pin eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock == 1"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    dict values $pins
}

proc mean_latency {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {$clock ni [lmap one [get_property $pin clocks] {get_name $one}]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        utl::error FLW 985 "no $clock register where the domains meet"
    }
    expr {$sum / $count}
}

proc domain_pins {} {
    concat [crossing_pins host_clk core_clk] [crossing_pins core_clk host_clk]
}

# pads from the port towards the tree
proc host_pads {} {
    set pads {}
    set net [get_nets host_clk]
    while {1} {
        set next ""
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match host_clock_pad* [get_full_name $cell]]} {
                set next $cell
            }
        }
        if {$next eq ""} {
            return $pads
        }
        lappend pads $next
        set net [get_nets -of_objects [get_pins -of_objects $next -filter "direction == output"]]
    }
}

proc pad_delay {pads} {
    set sum 0.0
    foreach pad $pads {
        set name [get_full_name $pad]
        set sum [expr {$sum + [get_property [get_pins $name/X] arrival_max_rise] \
            - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    expr {$sum / [llength $pads]}
}

# built tree, on placement estimates
proc pad_host_tree {master} {
    estimate_parasitics -placement
    set pins [domain_pins]
    set core [mean_latency $pins core_clk]
    set host [mean_latency $pins host_clk]
    set step 0.0
    set count 0
    while {$count < 40} {
        set gap [expr {$core - $host}]
        if {$gap < max($step, 0.05) / 2} {
            break
        }
        insert_buffer -net [get_nets host_clk] -buffer_cell $master \
            -buffer_name host_clock_pad -net_name host_clock_pad
        incr count
        estimate_parasitics -placement
        set now [mean_latency $pins host_clk]
        set step [expr {$now - $host}]
        set host $now
    }
    puts [format "host tree: %d pad buffers, mean latency %.3f ns against core %.3f ns at %d crossing pins" \
        $count $host $core [llength $pins]]
}

# core less host mean latency where the domains meet
proc domain_offset {} {
    set pins [domain_pins]
    expr {[mean_latency $pins core_clk] - [mean_latency $pins host_clk]}
}

# routed tree, on the parasitics in force: of the whole numbers of pad delays that leave the offset within
# the limit, the one nearest to the target is taken, and the caller places and routes the change. Returns
# the pads added, negative if taken out.
proc trim_host_tree {target limit} {
    set pins [domain_pins]
    set core [mean_latency $pins core_clk]
    set host [mean_latency $pins host_clk]
    set pads [host_pads]
    if {![llength $pads]} {
        utl::error FLW 986 "no pad buffer at the host clock root"
    }
    set step [pad_delay $pads]
    set offset [expr {$core - $host}]
    set nearest [expr {round(($offset - $target) / $step)}]
    set change ""
    foreach count [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}] [expr {round($offset / $step)}]] {
        set after [expr {$offset - $count * $step}]
        if {abs($after) > $limit} {
            continue
        }
        if {$change eq "" || abs($after - $target) < abs($offset - $change * $step - $target)} {
            set change $count
        }
    }
    if {$change eq ""} {
        utl::error FLW 989 [format "a host pad of %.3f ns is too coarse for an offset within %.3f ns" $step $limit]
    }
    puts [format "host tree: mean latency %.3f ns against core %.3f ns at %d crossing pins, target %.3f ns, %d pads of %.3f ns, change %+d" \
        $host $core [llength $pins] $target [llength $pads] $step $change]
    if {$change < -[llength $pads]} {
        utl::error FLW 987 "host tree later than the core tree by more than its pads"
    }
    if {$change < 0} {
        remove_buffers [lrange $pads end+[expr {$change + 1}] end]
    }
    set master [get_property [lindex $pads 0] ref_name]
    for {set count 0} {$count < $change} {incr count} {
        insert_buffer -net [get_nets host_clk] -buffer_cell $master \
            -buffer_name host_clock_pad -net_name host_clock_pad
    }
    return $change
}
