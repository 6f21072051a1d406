# swap every flip-flop for its scan twin, scan enable on scan_en
source [file join [file dirname [info script]] scan_map.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "no net scan_en"
}

# falling-edge flops stay out of the chains, which shift on the rising edge and have no lock-up latches;
# they are the two AXI4-Lite ready flops
proc falling_edge {master} {
    regexp {__df(rtn|bbn)_} [$master getName]
}

# the scan twin has two more pins, so each flip-flop is made anew under its own name
set swapped 0
set falling 0
foreach inst [$block getInsts] {
    if {[falling_edge [$inst getMaster]]} {
        incr falling
        continue
    }
    set twin [scan_master [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable

    # until the chains are stitched each flop scans its own output
    if {[dict exists $nets Q]} {
        [$inst findITerm SCD] connect [dict get $nets Q]
    } elseif {[dict exists $nets Q_N]} {
        [$inst findITerm SCD] connect [dict get $nets Q_N]
    } else {
        utl::error FLW 912 "flip-flop $name drives nothing"
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] ne "BLOCK" && [$inst findITerm SCE] eq "NULL"
        && ![string match *dlclkp* [$master getName]] && ![falling_edge $master]} {
        utl::warn FLW 913 "[$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
puts "scan: $swapped flip-flops swapped, $falling on the falling edge kept out, $left left"
