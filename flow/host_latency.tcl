# the host tree is much smaller than the core tree, so its root gets a chain of clock buffers until its
# mean latency at the registers that capture from the other domain is that of the core tree there
set pad_master sky130_fd_sc_hd__clkbuf_8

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

estimate_parasitics -placement
set pins [concat [crossing_pins host_clk core_clk] [crossing_pins core_clk host_clk]]
set core [mean_latency $pins core_clk]
set host [mean_latency $pins host_clk]
set step 0.0
set count 0
while {$count < 40} {
    set gap [expr {$core - $host}]
    if {$gap < max($step, 0.05) / 2} {
        break
    }
    insert_buffer -net [get_nets host_clk] -buffer_cell $pad_master \
        -buffer_name host_clock_pad -net_name host_clock_pad
    incr count
    estimate_parasitics -placement
    set now [mean_latency $pins host_clk]
    set step [expr {$now - $host}]
    set host $now
}
puts [format "host tree: %d pad buffers, mean latency %.3f ns against core %.3f ns at %d crossing pins" \
    $count $host $core [llength $pins]]
