# every signal port meets a buffer or an inverter of its own: an input port drives only those, an output
# port is driven by one. Repair removes buffers that it finds useless, so the port nets are kept from it once the tree is
# built, and each stage after that checks them.
proc port_nets {} {
    set nets {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc is_buffer_term {iterm} {
    set cell [get_lib_cells -quiet -of_objects [get_cells [[$iterm getInst] getName]]]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc keep_port_nets {} {
    set count 0
    foreach net [port_nets] {
        $net setDoNotTouch 1
        incr count
    }
    puts "port buffers: $count port nets kept from repair"
}

# placement repair can take a port's own buffer away where the port also feeds a test mux, so such loads
# get a buffer of their own before the port nets are kept
proc buffer_bare_ports {master} {
    set count 0
    foreach net [port_nets] {
        set bare {}
        foreach iterm [$net getITerms] {
            if {![is_buffer_term $iterm] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $bare] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
            insert_buffer -buffer_cell $master -load_pins [get_pins $bare] -buffer_name port_buffer_$name \
                -net_name port_net_$name
            incr count
        }
    }
    puts "port buffers: $count input ports buffered again"
}

proc check_port_buffers {} {
    set bad {}
    foreach net [port_nets] {
        foreach iterm [$net getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            if {![is_buffer_term $iterm]} {
                lappend bad "[$net getName] meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $bad]} {
        utl::error FLW 990 "ports without a buffer of their own: [join $bad {, }]"
    }
    puts "port buffers: every signal port meets buffers or inverters only"
}
