# scan chains by location: one per scan_in/scan_out pair, host-domain flops on the last chains,
# each chain a slice of rows run from west to east
set block [ord::get_db_block]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    utl::error FLW 971 "no scan_in port"
}

set host {}
foreach cell [all_registers -clock [get_clocks host_clk] -cells] {
    dict set host [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[regexp {__sdf(rtn|bbn)} [[$inst getMaster] getName]]} {
        utl::warn FLW 972 "[$inst getName] is clocked on the falling edge and needs a lock-up latch"
    }
    lassign [$inst getLocation] x y
    if {[dict exists $host [$inst getName]]} {
        lappend host_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}
set total [expr {[llength $core_flops] + [llength $host_flops]}]
set host_chains [expr {max(1, round(double($chain_count) * [llength $host_flops] / $total))}]
set core_chains [expr {$chain_count - $host_chains}]

# a synchronizer's first stage reads a constant or a reset pin, and must not drive a scan output
proc synchronizer_input {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL"} {
        set q [$inst findITerm Q_N]
    }
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    }
    $q getNet
}

# cut the flops of one domain into slices of rows, each ordered west to east
proc slices {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set slice [lsort -integer -index 0 [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
        set order [lmap flop $slice {lindex $flop 2}]
        if {[llength $order] > 1 && [synchronizer_input [lindex $order end]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        lappend result $order
    }
    return $result
}

set chains [concat [slices $core_flops $core_chains] [slices $host_flops $host_chains]]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    if {![llength $chain]} {
        utl::error FLW 973 "scan chain $k is empty"
    }
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach flop $chain {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $flop]
    }

    # the RTL ties scan_out low: the chain's last flop drives it through a buffer instead
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan chain $k: [llength $chain] flops[expr {$k >= $core_chains ? ", host domain" : ""}]"
}
