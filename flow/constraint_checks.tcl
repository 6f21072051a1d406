# every endpoint timed; one that only a set_max_delay reaches, as behind an asynchronous input, counts as timed
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    puts $report
    utl::error FLW 961 "[llength $untimed] endpoints are unconstrained, first [lindex $untimed 0]"
}
