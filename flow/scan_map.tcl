# scan twin of a flip-flop master (sky130_fd_sc_hd__dfrtp_1 -> sdfrtp_1, edfxtp_1 -> sedfxtp_1), or "" if it has none
proc scan_master {master} {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}
