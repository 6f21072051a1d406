set lines {}
set failed 0
proc say {text} {
    lappend ::lines $text
}
proc fail {text} {
    lappend ::lines "FAIL  $text"
    incr ::failed
}

# the report goes to REPORT and to the log; any failure, a missing input included, ends with status 1
proc finish {} {
    say "spare report: $::failed failed"
    set text [join $::lines \n]
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne "" && ![catch {open $::env(REPORT) w} channel]} {
        puts $channel $text
        close $channel
    } else {
        set text "$text\nFAIL  no report file written (REPORT)"
        incr ::failed
    }
    puts $text
    exit [expr {$::failed ? 1 : 0}]
}

# inputs
set inputs {LEF_FILES LIB_FILES DEF_FILE SDC_FILE SPARE_LIST}
foreach name $inputs {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "input $name not set"
        continue
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            fail "input $name: cannot read $path"
        }
    }
}

# optional list of the spare pins that a metal fix connects
set fix_list ""
if {[info exists ::env(SPARES_USED)] && [string trim $::env(SPARES_USED)] ne ""} {
    set fix_list [string trim $::env(SPARES_USED)]
    if {![file readable $fix_list]} {
        fail "input SPARES_USED: cannot read $fix_list"
    }
    if {![info exists ::env(SPARE_UNITS)] || [string trim $::env(SPARE_UNITS)] eq ""} {
        fail "input SPARE_UNITS not set, which the stock by region needs with SPARES_USED"
    }
}
if {$failed} {
    finish
}

set steps {
    {foreach lef $::env(LEF_FILES) {read_lef $lef}}
    {foreach lib $::env(LIB_FILES) {read_liberty $lib}}
    {read_def $::env(DEF_FILE)}
    {read_sdc $::env(SDC_FILE)}
}
foreach step $steps {
    if {[catch $step message]} {
        fail "cannot read the inputs: $message"
        finish
    }
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc clocks_at {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return {}
    }
    lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# the spare list as the flow wrote it
set columns {name master group role domain x_um y_um}
set channel [open $::env(SPARE_LIST)]
set header [split [string trimright [gets $channel] \r] \t]
if {$header ne $columns} {
    fail "spare list header \"[join $header { }]\", \"[join $columns { }]\" expected"
    finish
}
set listed {}
set list_faults {}
set number 1
while {[gets $channel line] >= 0} {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields 5]]
            || ![string is double -strict [lindex $fields 6]]} {
        lappend list_faults "spare list line $number unparsed: $line"
        continue
    }
    lassign $fields name master group role domain x y
    if {[dict exists $listed $name]} {
        lappend list_faults "$name listed twice in the spare list"
        continue
    }
    dict set listed $name [dict create master $master group $group role $role domain $domain place [list $x $y]]
}
close $channel

# spares of the list in the DEF, with their kind
set spares {}
foreach name [dict keys $listed] {
    set entry [dict get $listed $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend list_faults "$name in the spare list, missing from the DEF"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry master]} {
        lappend list_faults "$name is $master, [dict get $entry master] in the spare list"
        continue
    }
    set role [dict get $entry role]
    dict set entry kind [expr {[regexp {^flop\d+$} $role] ? "flop" : ($role eq "tie" ? "tie" : "gate")}]
    dict set entry inst $inst
    dict set entry centre [centre $inst]
    dict set spares $name $entry
}
set unlisted [lmap inst [$block getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]] || [dict exists $listed [$inst getName]]} continue
    $inst getName
}]
if {[llength $unlisted]} {
    lappend list_faults "[llength $unlisted] cells named as spares in the DEF, not in the spare list\
        ([join [lrange $unlisted 0 2] {, }][expr {[llength $unlisted] > 3 ? ", ..." : ""}])"
}
if {![dict size $spares]} {
    foreach text $list_faults {
        fail $text
    }
    fail "no spare cell of the list found in the DEF"
    finish
}

# fix list
set used {}
set fix_faults {}
set fix_pins 0
if {$fix_list ne ""} {
    set columns {spare pin net purpose}
    set channel [open $fix_list]
    set header [split [string trimright [gets $channel] \r] \t]
    if {$header ne $columns} {
        lappend fix_faults "fix list header \"[join $header { }]\", \"[join $columns { }]\" expected"
    }
    set number 1
    while {$header eq $columns && [gets $channel line] >= 0} {
        incr number
        set line [string trimright $line \r]
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns] || "" in [lrange $fields 0 2]} {
            lappend fix_faults "fix list line $number unparsed: $line"
            continue
        }
        lassign $fields name pin net
        if {![dict exists $spares $name]} {
            lappend fix_faults "$name in the fix list, not a spare cell of the DEF"
            continue
        }
        if {[[dict get $spares $name inst] findITerm $pin] eq "NULL"} {
            lappend fix_faults "$name in the fix list has no pin $pin"
            continue
        }
        if {[dict exists $used $name $pin]} {
            lappend fix_faults "$name $pin listed twice in the fix list"
            continue
        }
        dict set used $name $pin $net
        incr fix_pins
    }
    close $channel
    if {$header eq $columns && !$fix_pins} {
        lappend fix_faults "fix list names no spare pin"
    }
}

# cells and area by kind
set groups {}
set kinds {}
dict for {name entry} $spares {
    dict lappend groups [dict get $entry group] $name
    dict incr kinds [dict get $entry master]
}
say "spare cells in [$block getName]: [dict size $spares] of [dict size $listed] listed, [dict size $groups] groups"
say ""
say [format "%-32s %6s %10s" master cells "area um2"]
set spare_area 0.0
foreach master [lsort [dict keys $kinds]] {
    set count [dict get $kinds $master]
    set kind_area [expr {$count * [area [[ord::get_db] findMaster $master]]}]
    set spare_area [expr {$spare_area + $kind_area}]
    say [format "%-32s %6d %10.1f" $master $count $kind_area]
}
say [format "%-32s %6d %10.1f" "all spares" [dict size $spares] $spare_area]
say ""

# stock left by the fix. Placement numbers the grid groups first and then the groups over units in the
# order of SPARE_UNITS, which gives each group its region.
if {$fix_list ne ""} {
    set units {}
    foreach entry $::env(SPARE_UNITS) {
        if {![regexp {^([^:]+):(\d+)$} $entry -> unit count]} {
            fail "SPARE_UNITS entry $entry unparsed"
            continue
        }
        lappend units $unit $count
    }
    set ordered [lsort -dictionary [dict keys $groups]]
    set next [expr {[llength $ordered] - [tcl::mathop::+ 0 {*}[dict values $units]]}]
    if {$next < 0} {
        fail "SPARE_UNITS places [expr {[llength $ordered] - $next}] groups over units, the spare list has [llength $ordered] groups"
        set next 0
    }
    set regions [dict create grid [lrange $ordered 0 [expr {$next - 1}]]]
    dict for {unit count} $units {
        dict set regions $unit [lrange $ordered $next [expr {$next + $count - 1}]]
        incr next $count
    }
    set domains [lsort -unique [lmap entry [dict values $spares] {
        if {[dict get $entry kind] ne "flop"} continue
        dict get $entry domain
    }]]

    say "stock left by the fix ($fix_list): [dict size $used] spares used, [expr {[dict size $spares] - [dict size $used]}] left"
    say [format "%-32s %6s %6s %6s" master cells used left]
    foreach master [lsort [dict keys $kinds]] {
        set names [dict keys [dict filter $spares script {name entry} {expr {[dict get $entry master] eq $master}}]]
        set taken [llength [lmap name $names {if {![dict exists $used $name]} continue; set name}]]
        say [format "%-32s %6d %6d %6d" $master [llength $names] $taken [expr {[llength $names] - $taken}]]
    }
    say ""
    say [format "%-10s %6s %6s %6s %6s  %s" region groups cells used left "flops left by domain"]
    dict for {region members} $regions {
        set names [concat {*}[lmap group $members {dict get $groups $group}]]
        set taken [llength [lmap name $names {if {![dict exists $used $name]} continue; set name}]]
        set flops_left [lmap domain $domains {
            set free [lmap name $names {
                if {[dict exists $used $name] || [dict get $spares $name kind] ne "flop"
                        || [dict get $spares $name domain] ne $domain} continue
                set name
            }]
            string cat $domain " " [llength $free]
        }]
        say [format "%-10s %6d %6d %6d %6d  %s" $region [llength $members] [llength $names] $taken \
            [expr {[llength $names] - $taken}] [join $flops_left {, }]]
    }
    say ""
}

# standard-cell area leaves out macros and the physical-only cells; utilization counts like the floorplan check
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + [area $master]}]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set rows [$block getRows]
set core [[lindex $rows 0] getBBox]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
say [format "standard cells %.1f um2 (placed cells without macros, fill, tap and decap cells)" $cell_area]
say [format "spare share %.2f%% of the standard cells" [expr {100.0 * $spare_area / $cell_area}]]
say [format "utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]

# clock buffers whose every sink, through buffers and inverters, is a spare flop's clock pin
set repeaters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set cell [get_lib_cells -quiet [$master getName]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set repeaters [$master getName] 1
        }
    }
}
proc is_repeater {inst} {
    dict exists $::repeaters [[$inst getMaster] getName]
}
set spare_clock_only {}
proc feeds_spare_clocks_only {inst} {
    set name [$inst getName]
    if {[dict exists $::spare_clock_only $name]} {
        return [dict get $::spare_clock_only $name]
    }
    dict set ::spare_clock_only $name 0
    set sinks 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[is_repeater $sink]} {
                if {![feeds_spare_clocks_only $sink]} {
                    return 0
                }
            } elseif {![dict exists $::spares [$sink getName]] || [[$load getMTerm] getName] ne "CLK"} {
                return 0
            }
            incr sinks
        }
    }
    dict set ::spare_clock_only $name [expr {$sinks > 0}]
    return [expr {$sinks > 0}]
}
set spare_buffers {}
foreach inst [$block getInsts] {
    if {[is_repeater $inst] && ![dict exists $spares [$inst getName]] && [feeds_spare_clocks_only $inst]} {
        lappend spare_buffers $inst
    }
}
set buffer_area [tcl::mathop::+ 0.0 {*}[lmap inst $spare_buffers {area [$inst getMaster]}]]
say [format "clock buffers driving spare flops only: %d, %.1f um2%s" [llength $spare_buffers] $buffer_area \
    [expr {[llength $spare_buffers] ? " ([join [lrange [lmap inst $spare_buffers {$inst getName}] 0 4] {, }])" : ""}]]

# reach: Manhattan distance between cell centres, from each functional register to the nearest spare flop
# of its own clock and to the nearest group, whose position is the mean of its cells. After a fix only the
# flops that it left count.
set flop_places {}
dict for {name entry} $spares {
    if {[dict get $entry kind] eq "flop" && ![dict exists $used $name]} {
        foreach clock [clocks_at $name/CLK] {
            dict lappend flop_places $clock [dict get $entry centre]
        }
    }
}
set group_places {}
dict for {group names} $groups {
    set xs [lmap name $names {lindex [dict get $spares $name centre] 0}]
    set ys [lmap name $names {lindex [dict get $spares $name centre] 1}]
    dict set group_places $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc nearest {place candidates} {
    set best Inf
    foreach candidate $candidates {
        set best [expr {min($best, [distance $place $candidate])}]
    }
    return $best
}
set reach {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $spares [$inst getName]]} {
        continue
    }
    set place [centre $inst]
    foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
        set to_flop [expr {[dict exists $flop_places $clock] ? [nearest $place [dict get $flop_places $clock]] : "Inf"}]
        set to_group [nearest $place [dict values $group_places]]
        dict lappend reach $clock [list [$inst getName] $to_flop $to_group]
    }
}
proc rank {sorted fraction} {
    lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}
say ""
say "reach from the functional registers, um (Manhattan, cell centres, nearest-rank percentiles)[expr {
    $fix_list ne "" ? ", to the spare flops left by the fix" : ""}]"
say [format "%-9s %9s %-11s %8s %8s %8s  %s" clock registers nearest median p95 max "worst register"]
foreach clock [lsort [dict keys $reach]] {
    set registers [dict get $reach $clock]
    foreach {label index} {"spare flop" 1 "group" 2} {
        set ranked [lsort -real -index $index $registers]
        set values [lmap row $ranked {lindex $row $index}]
        set worst [lindex $ranked end]
        say [format "%-9s %9d %-11s %8.1f %8.1f %8.1f  %s" $clock [llength $registers] $label \
            [rank $values 0.5] [rank $values 0.95] [lindex $worst $index] [string map {\\ ""} [lindex $worst 0]]]
    }
}
set moved {0.0 -}
dict for {name entry} $spares {
    set origin [lmap value [[dict get $entry inst] getLocation] {expr {double($value) / $dbu}}]
    set shift [distance [dict get $entry place] $origin]
    if {$shift > [lindex $moved 0]} {
        set moved [list $shift $name]
    }
}
say [format "largest distance of a spare from its listed place: %.1f um (%s)" {*}$moved]

# checks
say ""
proc tie_pins {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_1 [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[$iterm getMTerm] getName]
        }
    }
    return $found
}
proc where {net} {
    expr {$net eq "NULL" ? "unconnected" : "on net [$net getName]"}
}

# the list against the DEF
foreach text $list_faults {
    fail $text
}
if {![llength $list_faults]} {
    say "pass  spare list: [dict size $listed] spares, each in the DEF with its master"
}

# fix pins on their listed nets, with names compared without the DEF's escapes
if {$fix_list ne ""} {
    set faults $failed
    foreach text $fix_faults {
        fail $text
    }
    dict for {name pins} $used {
        dict for {pin listed_net} $pins {
            set net [[[dict get $spares $name inst] findITerm $pin] getNet]
            if {$net eq "NULL" || [string map {\\ ""} [$net getName]] ne [string map {\\ ""} $listed_net]} {
                fail "$name $pin [where $net], $listed_net in the fix list"
            }
        }
    }
    if {$failed == $faults} {
        say "pass  fix list: $fix_pins pins of [dict size $used] spares on their listed nets"
    }
}

# spare gates: every input tied, every output open
set gates 0
set faults $failed
dict for {name entry} $spares {
    if {[dict get $entry kind] ne "gate"} {
        continue
    }
    incr gates
    foreach iterm [[dict get $entry inst] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $used $name $pin]} {
            continue
        }
        if {[$iterm isInputSignal] && ![llength [tie_pins $net]]} {
            fail "$name input $pin [where $net], not driven by a tie cell"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [concat [lmap load [$net getITerms] {
                if {$load eq $iterm} continue
                string cat [[$load getInst] getName] / [[$load getMTerm] getName]
            }] [lmap port [$net getBTerms] {$port getName}]]
            if {[llength $loads]} {
                fail [format "%s output %s drives %d load%s on net %s (%s)" $name $pin [llength $loads] \
                    [expr {[llength $loads] == 1 ? "" : "s"}] [$net getName] [join [lrange $loads 0 2] {, }]]
            }
        }
    }
}
if {!$gates} {
    fail "no spare gate found"
} elseif {$failed == $faults} {
    say "pass  spare gates: $gates with every input on a tie cell and every output open[expr {
        $fix_list ne "" ? ", but for the pins of the fix list" : ""}]"
}

# spare flops: tied data and reset, own clock, on a chain between two flops
proc scan_source {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            if {[string match {scan_in\[*\]} [$port getName]]} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
            continue
        }
        if {[[$driver getMTerm] getName] in {Q Q_N} && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            return [list flop $inst]
        }
        return {}
    }
    return {}
}
proc scan_targets {net self} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && $inst ne $self} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set flops 0
set faults $failed
set longest_hop {0.0 - -}
dict for {name entry} $spares {
    if {[dict get $entry kind] ne "flop"} {
        continue
    }
    incr flops
    set inst [dict get $entry inst]
    set pins {}
    foreach iterm [$inst getITerms] {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    if {![dict exists $used $name D] && "LO" ni [tie_pins [dict get $pins D]]} {
        fail "$name D [where [dict get $pins D]], not on a tie LO net"
    }
    if {![dict exists $used $name RESET_B] && "HI" ni [tie_pins [dict get $pins RESET_B]]} {
        fail "$name RESET_B [where [dict get $pins RESET_B]], not on a tie HI net"
    }
    set domain [dict get $entry domain]
    set clocks [clocks_at $name/CLK]
    if {$clocks ne [list $domain] || [get_clocks -quiet $domain] eq ""} {
        fail "$name CLK clocked by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}], $domain in the spare list"
    }
    set source [scan_source [dict get $pins SCD]]
    if {![llength $source]} {
        fail "$name SCD [where [dict get $pins SCD]], not reached from a flop or a scan input"
    } elseif {[lindex $source 0] eq "flop"} {
        set hop [distance [centre [lindex $source 1]] [dict get $entry centre]]
        if {$hop > [lindex $longest_hop 0]} {
            set longest_hop [list $hop [[lindex $source 1] getName] $name]
        }
    }
    set targets [scan_targets [dict get $pins Q] $inst]
    if {![llength $targets]} {
        fail "$name Q [where [dict get $pins Q]], reaches no scan input of another flop"
    } elseif {[llength $targets] > 1} {
        fail "$name Q reaches [llength $targets] scan inputs ([join [lmap target [lrange $targets 0 2] {$target getName}] {, }])"
    } else {
        set hop [distance [dict get $entry centre] [centre [lindex $targets 0]]]
        if {$hop > [lindex $longest_hop 0]} {
            set longest_hop [list $hop $name [[lindex $targets 0] getName]]
        }
    }
}
if {!$flops} {
    fail "no spare flop found"
} elseif {$failed == $faults} {
    say "pass  spare flops: $flops tied[expr {$fix_list ne "" ? " but for the pins of the fix list" : ""}],\
        clocked by their own domain and inside a scan chain"
}
say [string map {\\ ""} [format "longest scan hop at a spare flop: %.1f um, %s to %s" {*}$longest_hop]]

# group positions for the picture
if {[info exists ::env(MAP)] && $::env(MAP) ne ""} {
    set channel [open $::env(MAP) w]
    puts $channel "group\tx_um\ty_um\tflop_domains"
    foreach group [lsort [dict keys $groups]] {
        set domains [lmap name [lsort [dict get $groups $group]] {
            if {[dict get $spares $name kind] ne "flop"} continue
            dict get $spares $name domain
        }]
        puts $channel [format "%s\t%.1f\t%.1f\t%s" $group {*}[dict get $group_places $group] \
            [expr {[llength $domains] ? [join $domains ,] : "-"}]]
    }
    close $channel
}
finish
