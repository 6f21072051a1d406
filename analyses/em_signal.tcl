set started [clock seconds]

proc fail {message} {
    set revision [expr {[info exists ::env(REVISION)] ? "$::env(REVISION) " : ""}]
    puts "em ${revision}signal: cannot run: $message"
    exit 1
}

# inputs
foreach name {REVISION LEF_FILES LIB_FILES DEF_FILE SDC_FILE SPEF_FILE ACTIVITY_FILE LIMITS_LEF TEMPERATURE VOLTAGE REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set revision $::env(REVISION)
set voltage $::env(VOLTAGE)
set temperature $::env(TEMPERATURE)
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF_FILE) $::env(SDC_FILE) $::env(SPEF_FILE) \
        $::env(ACTIVITY_FILE) $::env(LIMITS_LEF)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "input missing or empty: $file"
    }
}
if {![string is double -strict $voltage] || $voltage <= 0 || ![string is double -strict $temperature]} {
    fail "VOLTAGE ($voltage) and TEMPERATURE ($temperature) must be numbers"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# current density limits from the kit's LEF
set limits [dict create]
set reference_temperatures {}
set lef_text [read_text $::env(LIMITS_LEF)]
foreach {whole layer body} [regexp -all -inline -line -- {^\s*LAYER\s+(\S+)\s*$((?:\n(?!\s*END\s).*)*)} $lef_text] {
    if {![regexp -line {^\s*TYPE\s+(\w+)\s*;} $body -> type]} {
        continue
    }
    dict set limits $layer type $type
    foreach line [split $body \n] {
        if {[string first CURRENTDENSITY $line] < 0} {
            continue
        }
        set pattern {^\s*(DC|AC)CURRENTDENSITY\s+(AVERAGE|RMS)\s+([0-9.]+)\s*;}
        append pattern {\s*#\s*(mA/um|mA per via)\s+I(?:avg|rms)_max\s+at\s+Tj\s*=\s*([0-9.]+)\s*oC\s*$}
        if {![regexp $pattern $line -> current measure value unit reference]} {
            fail "unparsed current density line of layer $layer in $::env(LIMITS_LEF): [string trim $line]"
        }
        set expected [expr {$type eq "CUT" ? "mA per via" : "mA/um"}]
        if {$unit ne $expected || "$current $measure" ni {"DC AVERAGE" "AC RMS"}} {
            fail "unexpected current density form on layer $layer: [string trim $line]"
        }
        dict set limits $layer [expr {$current eq "DC" ? "average" : "rms"}] $value
        lappend reference_temperatures $reference
    }
}
# only the lowest routing layers may go without a limit, as li1 does in this kit
set limited 0
dict for {layer entry} $limits {
    if {[dict get $entry type] ne "ROUTING"} {
        continue
    }
    if {[dict exists $entry average] != [dict exists $entry rms]} {
        fail "layer $layer has only one of the average and RMS limits in $::env(LIMITS_LEF)"
    }
    if {[dict exists $entry average]} {
        set limited 1
    } elseif {$limited} {
        fail "layer $layer has no current density in $::env(LIMITS_LEF) although a lower layer has"
    }
}
set reference_temperatures [lsort -unique -real $reference_temperatures]
if {[llength $reference_temperatures] != 1} {
    fail "the current densities of $::env(LIMITS_LEF) are given at '$reference_temperatures' C, one temperature expected"
}
set reference [lindex $reference_temperatures 0]

# black's equation with Ea 0.9 eV and current exponent 2
set activation 0.9
set exponent 2
set boltzmann 8.617e-5
set factor [expr {exp($activation / ($exponent * $boltzmann)
    * (1.0 / ($temperature + 273.15) - 1.0 / ($reference + 273.15)))}]

# slew thresholds of each library, between which its slews are measured
set thresholds [dict create]
foreach lib $::env(LIB_FILES) {
    set text [read_text $lib]
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
        fail "no library name in $lib"
    }
    set values {}
    foreach edge {rise fall} {
        foreach bound {lower upper} {
            if {![regexp "slew_${bound}_threshold_pct_${edge}\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
                fail "no slew_${bound}_threshold_pct_${edge} in $lib"
            }
            dict set values $bound $edge $value
        }
    }
    # the liberty default when the attribute is absent
    set derate 1.0
    regexp {slew_derate_from_library\s*:\s*([0-9.]+)} $text -> derate
    dict set values derate $derate
    dict set values file $lib
    dict set thresholds $library $values
}
set port_library [lindex [dict keys $thresholds] 0]

# activity of every pin in the workload
set activity [dict create]
set applier 0
foreach line [split [read_text $::env(ACTIVITY_FILE)] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {!$applier && [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name transitions duty]
            && [string is double -strict $transitions] && [string is double -strict $duty]} {
        dict set activity [subst -nocommands -novariables $name] $transitions
    } elseif {[string match "foreach \{objects setter\} *" $line]} {
        # the block that hands the figures to the power analysis ends the file
        set applier 1
    } elseif {$applier && ![string match {set "::so::activity(*} $line]} {
        continue
    } else {
        fail "unparsed line of $::env(ACTIVITY_FILE): $line"
    }
}
if {![dict size $activity]} {
    fail "no pin activity in $::env(ACTIVITY_FILE)"
}

# routed layout and timer at the fast corner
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
# the copy given has every coupling to another net doubled: each neighbour switching against the net, an
# upper bound on its charge. The timer's own coupling factor takes only zero or one here.
read_spef $::env(SPEF_FILE)
set scene [sta::cmd_scene]

# a driver without parasitics is allowed only where its net has no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    # a bit of a bus port is found by its plain name
    if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
        set pin [sta::get_port_pin $port]
    }
    if {[llength $pin] != 1} {
        fail "unparsed line of the annotation report: $line"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics in $::env(SPEF_FILE), such as [lrange $unannotated 0 4]"
}

# clock trees switch twice a period whatever their gating
set clock_rate [dict create]
foreach clock [all_clocks] {
    dict set clock_rate [get_name $clock] [expr {2.0 / ([get_property $clock period] * 1e-9)}]
}
set clock_nets [dict create]
foreach db_net [sta::find_all_clk_nets] {
    dict set clock_nets [$db_net getName] 1
}

# narrowest wire on each layer and fewest cuts on each via layer, from the routed wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_counts [dict create]
proc via_cuts {via} {
    set key [$via getName]
    if {![dict exists $::cut_counts $key]} {
        set layers {}
        set count 0
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                lappend layers [[$box getTechLayer] getName]
                incr count
            }
        }
        if {[llength [lsort -unique $layers]] != 1} {
            fail "via $key has cuts on '[lsort -unique $layers]'"
        }
        dict set ::cut_counts $key [list [lindex $layers 0] $count]
    }
    dict get $::cut_counts $key
}
set path_iterator [odb::dbWirePathItr]
set path_record [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc routed_widths {db_net} {
    set widths [dict create]
    set cuts [dict create]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return [list $widths $cuts]
    }
    # the path iterator leaves out the router's patches, which carry no current along the net
    set iterator $::path_iterator
    set path $::path_record
    set item $::path_shape
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [via_cuts $via] layer count
                if {![dict exists $cuts $layer] || $count < [dict get $cuts $layer]} {
                    dict set cuts $layer $count
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                set width [expr {min([$shape getDX], [$shape getDY])}]
                if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} {
                    dict set widths $layer $width
                }
            }
        }
    }
    return [list $widths $cuts]
}

proc pin_key {pin} {
    string map {\\ {} / .} [get_full_name $pin]
}

# charge, edge time and currents of each net
set rows {}
set missing_activity {}
set no_wire {}
set unlimited_wire [dict create]
set driven_from [dict create]
set net_count 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set name [get_full_name $net]
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] == 0} {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            fail "net $name has loads but no driver"
        }
        continue
    }
    if {[llength $drivers] > 1} {
        fail "net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    incr net_count
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
        fail "net $name is not in the layout"
    }

    set capacitance [$net capacitance $scene max]
    set charge [expr {$capacitance * $voltage}]

    if {[dict exists $clock_nets [$db_net getName]]} {
        set kind clock
        set clocks [lmap clock [get_property $driver clocks] {get_name $clock}]
        if {![llength $clocks]} {
            fail "clock net $name has no clock at its driver [get_full_name $driver]"
        }
        set rate 0
        foreach clock $clocks {
            set rate [expr {max($rate, [dict get $clock_rate $clock])}]
        }
        set source [join [lsort $clocks] +]
    } else {
        set kind other
        set key [pin_key $driver]
        if {![dict exists $activity $key]} {
            lappend missing_activity $key
            continue
        }
        set rate [dict get $activity $key]
        set source workload
    }

    if {[$driver is_top_level_port]} {
        set library $port_library
    } else {
        set library [[[[$driver liberty_port] cell] library] name]
    }
    if {![dict exists $thresholds $library]} {
        fail "the driver [get_full_name $driver] of $name is in library $library, which LIB_FILES does not name"
    }
    dict incr driven_from $library
    set edge_time 0.0
    foreach edge {rise fall} {
        set slew [get_property $driver slew_max_$edge]
        set lower [dict get $thresholds $library lower $edge]
        set upper [dict get $thresholds $library upper $edge]
        set full [expr {$slew * 1e-9 * [dict get $thresholds $library derate] * 100.0 / ($upper - $lower)}]
        if {$full > 0 && ($edge_time == 0 || $full < $edge_time)} {
            set edge_time $full
        }
    }
    # a tie cell or a net held by the mode's case analysis has no edge, and must not switch
    if {$edge_time <= 0 && $rate > 0} {
        fail "the driver [get_full_name $driver] of $name has no slew but switches at $rate/s"
    }

    if {$edge_time > 0} {
        set average [expr {$charge * $rate}]
        set peak [expr {2.0 * $charge / $edge_time}]
        set rms [expr {sqrt($rate * 4.0 * $charge * $charge / (3.0 * $edge_time))}]
    } else {
        set average 0.0
        set peak 0.0
        set rms 0.0
    }

    lassign [routed_widths $db_net] widths cuts
    if {![dict size $widths] && ![dict size $cuts]} {
        lappend no_wire $name
    }

    # ratios on each metal layer's narrowest wire and each via layer's fewest cuts
    set worst 0.0
    set where ""
    dict for {layer width} $widths {
        if {![dict exists $limits $layer average]} {
            dict lappend unlimited_wire $layer $name
            continue
        }
        set microns [expr {double($width) / $dbu}]
        foreach {measure current} [list average $average rms $rms] {
            set limit [expr {[dict get $limits $layer $measure] * 1e-3 * $microns * $factor}]
            set ratio [expr {$current / $limit}]
            if {$ratio > $worst || $where eq ""} {
                set worst $ratio
                set where [format "%s %.3f um, %s" $layer $microns $measure]
            }
        }
    }
    dict for {layer count} $cuts {
        if {![dict exists $limits $layer average]} {
            fail "via layer $layer of net $name has no current density in $::env(LIMITS_LEF)"
        }
        set limit [expr {[dict get $limits $layer average] * 1e-3 * $count * $factor}]
        set ratio [expr {$average / $limit}]
        if {$ratio > $worst || $where eq ""} {
            set worst $ratio
            set where [format "%s %d cut%s, average" $layer $count [expr {$count == 1 ? "" : "s"}]]
        }
    }
    if {$where eq ""} {
        set where "no wire with a limit"
    }
    set narrowest [lmap {layer width} $widths {format "%s %.3f" $layer [expr {double($width) / $dbu}]}]
    lappend rows [list $kind $name $source $capacitance $edge_time $rate $average $rms $peak $worst $where \
        [join $narrowest ", "]]
}

if {[llength $missing_activity]} {
    fail "[llength $missing_activity] driver pins have no activity in $::env(ACTIVITY_FILE), such as [lrange $missing_activity 0 4]"
}
set clock_rows [lsort -real -decreasing -index 9 [lsearch -all -inline -index 0 $rows clock]]
set other_rows [lsort -real -decreasing -index 9 [lsearch -all -inline -index 0 $rows other]]
if {![llength $clock_rows] || ![llength $other_rows]} {
    fail "[llength $clock_rows] clock nets and [llength $other_rows] other nets found"
}
set loaded_without_wire {}
foreach name $no_wire {
    set net [get_nets $name]
    if {[$net capacitance $scene max] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded_without_wire $name
    }
}
if {[llength $loaded_without_wire]} {
    fail "[llength $loaded_without_wire] loaded nets have no routed wire in $::env(DEF_FILE), such as [lrange $loaded_without_wire 0 4]"
}

proc bound_line {revision bound rows} {
    set worst [lindex $rows 0]
    set over 0
    foreach row $rows {
        if {[lindex $row 9] > 1.0} {
            incr over
        }
    }
    set place "[lindex $worst 1], [lindex $worst 10]"
    if {$over} {
        return [format "em %s %s: missed, worst ratio %.3f (%s), %d elements over" $revision $bound [lindex $worst 9] $place $over]
    }
    format "em %s %s: met, worst ratio %.3f (%s)" $revision $bound [lindex $worst 9] $place
}

proc net_table {report rows} {
    puts $report [format "  %-44s %-17s %8s %6s %9s %8s %8s %8s %7s  %-28s %s" net switching "C fF" "T ns" "rate 1/s" \
        "Iavg mA" "Irms mA" "Ipk mA" ratio "worst against" "narrowest wire per layer, um"]
    foreach row $rows {
        lassign $row kind name source capacitance edge_time rate average rms peak worst where narrowest
        puts $report [format "  %-44s %-17s %8.2f %6.3f %9.3g %8.4f %8.4f %8.4f %7.3f  %-28s %s" $name $source \
            [expr {$capacitance * 1e15}] [expr {$edge_time * 1e9}] $rate [expr {$average * 1e3}] [expr {$rms * 1e3}] \
            [expr {$peak * 1e3}] $worst $where $narrowest]
    }
}

proc paragraph {report text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length $line] + [string length $word] >= 110} {
            puts $report $line
            set line ""
        }
        set line [expr {$line eq "" ? $word : "$line $word"}]
    }
    puts $report $line
}

# report
set report [open $::env(REPORT) w]
puts $report "Electromigration of the signal and clock nets, revision $revision"
puts $report ""
puts $report "layout: $::env(DEF_FILE)"
puts $report "parasitics: $::env(SPEF_FILE), read as given (coupling to other nets doubled in that copy)"
puts $report "constraints: $::env(SDC_FILE)"
puts $report "libraries: $::env(LIB_FILES)"
puts $report "activity: $::env(ACTIVITY_FILE)"
puts $report "limits: $::env(LIMITS_LEF)"
puts $report ""
paragraph $report "The kit states its limits at Tj = $reference C. At the sign-off junction temperature of $temperature C they are derated\
    by Black's equation, the RMS limits as well (conservative, because self-heating sets those):"
puts $report [format "  factor = exp((Ea / (n * k)) * (1 / T - 1 / Tref)) = %.3f" $factor]
puts $report [format "  Ea = %s eV, n = %s, k = %s eV/K, T = %.2f K, Tref = %.2f K" $activation $exponent $boltzmann \
    [expr {$temperature + 273.15}] [expr {$reference + 273.15}]]
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s  %s" layer "kit avg" derated "kit rms" derated unit]
dict for {layer entry} $limits {
    if {[dict exists $entry average]} {
        set unit [expr {[dict get $entry type] eq "CUT" ? "mA per cut" : "mA/um of width"}]
        set rms_kit [expr {[dict exists $entry rms] ? [format %.3f [dict get $entry rms]] : "-"}]
        set rms_derated [expr {[dict exists $entry rms] ? [format %.3f [expr {[dict get $entry rms] * $factor}]] : "-"}]
        puts $report [format "%-8s %10.3f %10.3f %10s %10s  %s" $layer [dict get $entry average] \
            [expr {[dict get $entry average] * $factor}] $rms_kit $rms_derated $unit]
    } elseif {[dict get $entry type] eq "ROUTING"} {
        puts $report [format "%-8s %10s %10s %10s %10s  no current density in the kit's LEF, so no limit" $layer - - - -]
    }
}
puts $report ""
paragraph $report "Each net switches Q = C * V per edge with V = $voltage V and C its total load as the timer sees it (wire,\
    coupling and pins). An edge is a triangular current pulse of the full edge time T, so Iavg = Q * rate,\
    Ipeak = 2 * Q / T and Irms = sqrt(rate * 4 * Q^2 / (3 * T)). T is the faster of the driver's rising and falling\
    slews, taken from the slew thresholds to the full swing:"
dict for {library values} $thresholds {
    puts $report [format "  %s: slews from %g%% to %g%% (rise), %g%% to %g%% (fall), derate %g, so T = slew * %.4g" $library \
        [dict get $values lower rise] [dict get $values upper rise] [dict get $values lower fall] \
        [dict get $values upper fall] [dict get $values derate] \
        [expr {[dict get $values derate] * 100.0 / ([dict get $values upper rise] - [dict get $values lower rise])}]]
}
puts $report "  input ports: the thresholds of $port_library, whose cell drives them in the constraints"
paragraph $report "Nets by the library of their driver: [join [lmap {library count} $driven_from {format "%s %d" $library $count}] ", "].\
    The figures of nets driven from any library but $port_library rest on that library's own corner and edges, so they\
    are estimates."
paragraph $report "Clock nets switch at two edges a period of their clock whatever their gating:\
    [join [lmap {clock rate} $clock_rate {format "%s %.3g/s" $clock $rate}] ", "]. Other nets switch at the\
    workload's rate of their driver pin."
paragraph $report "Iavg and Irms are held against the limits of the narrowest wire that the net has on each metal layer\
    (router patches left out), and Iavg against the fewest cuts that the net has on each via layer, a safe stand-in\
    for the via stack at the driver because every routed via carries at most the net's current. Peak current is\
    given as a figure only, since the kit's LEF has no peak limit."
dict for {layer entry} $limits {
    if {[dict get $entry type] eq "ROUTING" && ![dict exists $entry average]} {
        if {[dict exists $unlimited_wire $layer]} {
            set names [lsort -unique [dict get $unlimited_wire $layer]]
            paragraph $report "[llength $names] nets have $layer wire, which is not judged because the kit's LEF gives\
                $layer no limit, such as [lrange $names 0 4]."
        } else {
            paragraph $report "No net has $layer wire, for which the kit's LEF gives no limit. Vias from it are judged on\
                their own cut layer."
        }
    }
}
puts $report "Nets without routed wire and without load: [llength $no_wire]."
puts $report ""
puts $report "Clock nets ([llength $clock_rows])"
net_table $report $clock_rows
puts $report ""
puts $report "Other nets ([llength $other_rows]), by worst ratio"
net_table $report $other_rows
puts $report ""
puts $report "Summary"
foreach {label group} [list "clock nets" $clock_rows "other nets" $other_rows] {
    set over 0
    foreach row $group {
        if {[lindex $row 9] > 1.0} {
            incr over
        }
    }
    set worst [lindex $group 0]
    puts $report [format "  %s: %d nets, %d over the derated limit, worst ratio %.3f (%s, %s), highest Ipeak %.3f mA" \
        $label [llength $group] $over [lindex $worst 9] [lindex $worst 1] [lindex $worst 10] \
        [expr {1e3 * [tcl::mathfunc::max {*}[lmap row $group {lindex $row 8}]]}]]
}
puts $report ""
set lines [list [bound_line $revision signal_clock $clock_rows] [bound_line $revision signal_other $other_rows]]
puts $report [join $lines \n]
close $report
puts "em $revision signal: $net_count nets, [expr {[clock seconds] - $started}] s"
puts [join $lines \n]
