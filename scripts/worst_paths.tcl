set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set endpoint_count 10

# inputs
set missing 0
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)]] {
    if {![file isfile $file]} {
        puts "worst paths: input missing: $file"
        incr missing
    }
}
foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE SPEF_FILE} {
    if {[string trim $::env($name)] eq ""} {
        puts "worst paths: input missing: $name is empty"
        incr missing
    }
}
if {$missing} {
    exit 1
}
if {$check ni {setup hold}} {
    puts "worst paths: CHECK must be setup or hold, not '$check'"
    exit 1
}

# routed layout at one corner in one mode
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

# a driver without parasitics is allowed only where its net has no load (tie and antenna cells)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq "" && [set port [get_ports -quiet $pattern]] ne ""} {
        set pin [sta::get_port_pin $port]
    }
    if {[llength $pin] != 1} {
        puts "worst paths: unparsed line of the annotation report: $line"
        exit 1
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "worst paths: [llength $unannotated] loaded nets have no parasitics in $::env(SPEF_FILE), such as [lrange $unannotated 0 4]"
    exit 1
}

proc nanoseconds {seconds} {
    expr {$seconds * 1e9}
}

proc cell_kind {instance} {
    set master [get_property $instance ref_name]
    if {[get_property $instance is_macro]} {
        return macro
    }
    if {[regexp {(^|/)hold\d+$} [get_full_name $instance]] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
        return hold
    }
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
        return delay
    }
    if {[regexp {__(buf|clkbuf)_} $master]} {
        return buffer
    }
    return logic
}

proc pin_instance {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [$pin instance]
}

# the path as the timer reports it, as records {side kind delay time name}: clock edges, clock latency,
# pins and the terms of the required time
proc read_report {check start end} {
    set delay_type [expr {$check eq "setup" ? "max" : "min"}]
    if {[$start is_top_level_port]} {
        set through [list -from $start]
    } else {
        set through [list -through $start]
    }
    with_output_to_variable text [list report_checks -path_delay $delay_type {*}$through -to $end -format full -digits 4]
    set records {}
    set side launch
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+data arrival time\\s*\$" $line -> time]} {
            lappend records [list $side arrival "" $time ""]
            set side capture
        } elseif {[regexp "^\\s*$number\\s+data required time\\s*\$" $line -> time]} {
            lappend records [list $side required "" $time ""]
        } elseif {[regexp "^\\s*$number\\s+slack" $line -> time]} {
            lappend records [list $side slack "" $time ""]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)\\s*\$" $line -> delay time clock edge]} {
            lappend records [list $side edge $delay $time "$clock $edge"]
        } elseif {[regexp "^\\s*(?:$number\\s+)?$number\\s+\[v^\]\\s+(\\S+) \\((\\S+)\\)\\s*\$" $line -> delay time name cell]} {
            lappend records [list $side pin $delay $time $name]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]?\\s*(\[a-z_\]\[a-z_ ()-\]*\[a-z)\])\\s*\$" $line -> delay time term]} {
            regsub {^clock network delay \(\w+\)$} $term {clock network delay} term
            lappend records [list $side term $delay $time [string map {"inter-clock uncertainty" "clock uncertainty"} $term]]
        } elseif {[regexp "^\\s*$number" $line]} {
            error "unparsed line in the report of the path to [get_full_name $end]: $line"
        }
    }
    return $records
}

proc records_of {records side kind {name ""}} {
    set found {}
    foreach record $records {
        lassign $record record_side record_kind delay time record_name
        if {$record_side eq $side && $record_kind eq $kind && ($name eq "" || $record_name eq $name)} {
            lappend found $record
        }
    }
    return $found
}

# sum of the delays of the named terms on one side, empty when none is reported
proc term_sum {records side names} {
    set sum ""
    foreach name $names {
        foreach record [records_of $records $side term $name] {
            set sum [expr {($sum eq "" ? 0.0 : $sum) + [lindex $record 2]}]
        }
    }
    return $sum
}

# clock pin that the data leaves from: the last pin ahead of the start
proc launch_pin {records start} {
    set found ""
    foreach record [records_of $records launch pin] {
        if {[lindex $record 4] eq $start} {
            return $found
        }
        set found $record
    }
    return ""
}

# what the timer holds of a path end, taken before the next timing query, which the path end does not outlive
proc path_data {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    dict create start_pin [get_property $path_end startpoint] end_pin [get_property $path_end endpoint] \
        role [$path_end check_role] slack [nanoseconds [$path_end slack]] \
        arrival [nanoseconds [$path_end data_arrival_time]] required [nanoseconds [$path_end data_required_time]] \
        path_delay [$path_end is_path_delay] points $points
}

proc describe {check data} {
    set start_pin [dict get $data start_pin]
    set end_pin [dict get $data end_pin]
    set points [dict get $data points]
    set result [dict remove $data start_pin end_pin points]
    dict set result start [get_full_name $start_pin]
    dict set result end [get_full_name $end_pin]

    # cell and wire arcs along the data path
    if {![llength $points]} {
        error "no data path points from [dict get $result start]"
    }
    set cells 0.0
    set wires 0.0
    set macro 0.0
    set stages 0
    set kinds [dict create register 0 logic 0 buffer 0 delay 0 hold 0 macro 0]
    set previous ""
    foreach point $points {
        lassign $point pin arrival
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            set instance [pin_instance $pin]
            if {$instance ne "" && $instance eq [pin_instance $previous_pin]} {
                set kind [cell_kind $instance]
                dict incr kinds $kind
                incr stages
                if {$kind eq "macro"} {
                    set macro [expr {$macro + $delay}]
                } else {
                    set cells [expr {$cells + $delay}]
                }
            } else {
                set wires [expr {$wires + $delay}]
            }
        }
        set previous [list $pin $arrival]
    }
    lassign [lindex $points 0] first_pin first_arrival

    # the start: a register or macro clock pin, or an input port
    set start_instance [pin_instance $start_pin]
    if {$start_instance eq ""} {
        dict set result start_kind port
        dict set result start_cell ""
    } else {
        dict set result start_kind [expr {[get_property $start_instance is_macro] ? "macro" : "register"}]
        dict set result start_cell [get_property $start_instance ref_name]
    }

    set records [read_report $check $first_pin $end_pin]
    set launch [launch_pin $records [get_full_name $first_pin]]
    if {$launch ne "" && $start_instance ne ""} {
        # clock to output of the launching register or macro
        set delay [expr {$first_arrival - [lindex $launch 3]}]
        set kind [dict get $result start_kind]
        dict incr kinds $kind
        incr stages
        if {$kind eq "macro"} {
            set macro [expr {$macro + $delay}]
        } else {
            set cells [expr {$cells + $delay}]
        }
        dict set result start [lindex $launch 4]
        set data_start [lindex $launch 3]
    } else {
        set data_start $first_arrival
    }

    foreach side {launch capture} {
        set edge [lindex [records_of $records $side edge] 0]
        dict set result ${side}_clock [expr {$edge eq "" ? "none" : [lindex $edge 4]}]
        dict set result ${side}_edge [expr {$edge eq "" ? "" : [lindex $edge 3]}]
        dict set result ${side}_latency [term_sum $records $side {"clock source latency" "clock network delay"}]
    }
    dict set result input_delay [term_sum $records launch {"input external delay"}]
    dict set result port_arrival [expr {$start_instance eq "" ? $data_start : ""}]
    foreach {key names} {uncertainty {"clock uncertainty"} crpr {"clock reconvergence pessimism"} \
            output_delay {"output external delay"} max_delay {max_delay} min_delay {min_delay}} {
        dict set result $key [term_sum $records capture $names]
    }
    set library [lsearch -inline -regexp [records_of $records capture term] {\{library \w+ time\}$}]
    dict set result library_term [expr {$library eq "" ? "" : [lindex $library 4]}]
    dict set result library_time [expr {$library eq "" ? "" : [lindex $library 2]}]

    dict set result stages $stages
    dict set result kinds $kinds
    dict set result cells $cells
    dict set result wires $wires
    dict set result macro $macro
    dict set result data_path [expr {$cells + $wires + $macro}]

    # the report must be the same path, and its terms must add up to its required time, or a line was misread
    set reported [lindex [records_of $records launch arrival] 0 3]
    set required [lindex [records_of $records capture required] 0 3]
    set slack [lindex [records_of $records capture slack] 0 3]
    if {$reported eq "" || $required eq "" || $slack eq ""} {
        error "no arrival, required time or slack in the report of the path to [dict get $result end]"
    }
    set sum 0.0
    foreach record [concat [records_of $records capture edge] [records_of $records capture term]] {
        set sum [expr {$sum + [lindex $record 2]}]
    }
    if {abs($reported - [dict get $result arrival]) > 0.001 || abs($required - [dict get $result required]) > 0.001
            || abs($slack - [dict get $result slack]) > 0.001 || abs($sum - $required) > 0.002
            || abs($data_start + $cells + $wires + $macro - [dict get $result arrival]) > 0.001} {
        error "the path to [dict get $result end] does not add up: reported arrival $reported, required $required\
            (terms $sum), slack $slack; timer [dict get $result arrival], [dict get $result required],\
            [dict get $result slack]; data path from $data_start"
    }
    return $result
}

proc format_time {value} {
    if {$value eq ""} {
        return "none"
    }
    format %.3f $value
}

proc print_worst {report title path} {
    dict with path {
        puts $report [format "  %s, slack %.3f ns (%s check%s)" $title $slack $role \
            [expr {$path_delay ? ", under a path delay exception" : ""}]]
        puts $report [format "    start        %s (%s%s)" $start $start_kind [expr {$start_cell eq "" ? "" : " $start_cell"}]]
        puts $report [format "    end          %s" $end]
        set input [expr {$input_delay eq "" ? "" : ", input delay [format_time $input_delay] ns"}]
        if {$port_arrival ne ""} {
            append input ", at the port [format_time $port_arrival] ns"
        }
        if {$launch_clock eq "none"} {
            puts $report "    launch       no clock$input"
        } else {
            puts $report [format "    launch       %s at %s ns, clock latency %s ns%s" $launch_clock [format_time $launch_edge] \
                [format_time $launch_latency] $input]
        }
        if {$capture_clock eq "none"} {
            puts $report "    capture      no clock"
        } else {
            puts $report [format "    capture      %s at %s ns, clock latency %s ns" $capture_clock [format_time $capture_edge] \
                [format_time $capture_latency]]
        }
        puts $report [format "    stages       %d cells: register %d, macro %d, logic %d, buffers %d, delay cells %d, hold buffers %d" \
            $stages [dict get $kinds register] [dict get $kinds macro] [dict get $kinds logic] [dict get $kinds buffer] \
            [dict get $kinds delay] [dict get $kinds hold]]
        puts $report [format "    data path    %.3f ns: cells %.3f, wires %.3f, macro %.3f" $data_path $cells $wires $macro]
        puts $report [format "    required     %.3f ns, arrival %.3f ns" $required $arrival]
        set terms {}
        foreach {value label} [list $uncertainty uncertainty $crpr CRPR $library_time $library_term $max_delay "max delay" \
                $min_delay "min delay" $output_delay "output delay"] {
            if {$value ne ""} {
                lappend terms [format "%s %+.3f ns" $label $value]
            }
        }
        puts $report "    terms        [join $terms {, }]"
    }
}

set report [open $::env(REPORT) w]
puts $report "$mode at $corner, $check"
puts $report "  read: $::env(DEF_FILE), $::env(SPEF_FILE), $::env(SDC_FILE)"

if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "worst paths: no setup path found in $mode at $corner"
        exit 1
    }
    print_worst $report "worst setup path" [describe $check [path_data [lindex $ends 0]]]
} else {
    set ends [find_timing_paths -path_delay min -group_path_count $endpoint_count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set found {}
    foreach path_end $ends {
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $found $end]} {
            dict set found $end [path_data $path_end]
        }
        if {[dict size $found] == $endpoint_count} {
            break
        }
    }
    if {[dict size $found] < $endpoint_count} {
        puts "worst paths: [dict size $found] hold endpoints found in $mode at $corner, $endpoint_count expected"
        exit 1
    }
    set rows [lmap data [dict values $found] {describe $check $data}]
    print_worst $report "worst hold path" [lindex $rows 0]

    puts $report "  ten worst hold endpoints"
    puts $report [format "    %7s %6s %5s %5s %7s  %-8s  %s" slack stages hold delay buffers start "start point, endpoint"]
    foreach row $rows {
        dict with row {
            puts $report [format "    %7.3f %6d %5d %5d %7d  %-8s  %s -> %s" $slack $stages [dict get $kinds hold] \
                [dict get $kinds delay] [dict get $kinds buffer] $start_kind $start $end]
        }
    }
}
puts $report ""
close $report

set channel [open $::env(REPORT)]
puts [read $channel]
close $channel
