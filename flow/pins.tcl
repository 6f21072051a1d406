# pin sides: host, sequencer, clocks, resets and scan inputs west; stream, gates and scan outputs east
set west_patterns {clk host_clk rst_n host_rst_n s_axi_* seq_* scan_en test_mode scan_in*}
set east_patterns {m_axis_* unblank* acq_marker scan_out*}

set west {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} {
            set side west
        }
    }
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} {
            set side east
        }
    }
    if {$side eq ""} {
        utl::error FLW 951 "port $name has no side"
    }
    lappend $side $name
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
