foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the platform's technology LEF gives the cuts no resistance, so the kit's values are set, as in the
# sign-off's own extraction
set tech [ord::get_db_tech]
set channel [open $::env(KIT_TECH_LEF)]
set layer ""
set cut 0
set cuts {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $channel
foreach name {mcon via via2 via3 via4} {
    if {![dict exists $cuts $name]} {
        puts "extract: no resistance for $name in $::env(KIT_TECH_LEF)"
        exit 1
    }
    [$tech findLayer $name] setResistance [dict get $cuts $name]
}
puts "extract: cut resistances $cuts"

# coupling capacitances are kept in the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
