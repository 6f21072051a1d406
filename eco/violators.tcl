# nets over the transition limit and hold ends under zero, on one corner's extracted parasitics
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
set report [open $::env(REPORT) w]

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

# transition: the worst pin of each net against the tighter of the SDC's and Liberty's limits
set limit $::env(MAX_TRANSITION)
set nets {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "" || ($fall ne "" && $fall > $slew)} {
        set slew $fall
    }
    if {$slew eq "" || $slew <= $limit} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
    }
}
puts $report "nets over $limit ns transition: [dict size $nets]"
puts $report [format "%-44s %8s %-32s %6s %8s %s" net slew_ns driver fanout span_um kind]
foreach name [lsort -command {apply {{a b} {upvar nets nets; expr {[dict get $nets $b] > [dict get $nets $a] ? 1 : -1}}}} [dict keys $nets]] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set db_net [sta::sta_to_db_net $net]
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    puts $report [format "%-44s %8.3f %-32s %6d %8.0f %s" $name [dict get $nets $name] $cell $fanout \
        [pin_span $db_net] $kind]
}
puts $report ""

# hold ends under zero
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 -unique_paths_to_endpoint] {
    lappend ends [list [get_property $path slack] [get_full_name [$path pin]] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}
puts $report [format "worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $report "hold ends under zero: [llength $ends]"
foreach end [lsort -real -index 0 $ends] {
    puts $report [format "%8.3f  %-60s %s to %s" {*}$end]
}
close $report
puts [read [set channel [open $::env(REPORT)]]]
close $channel
