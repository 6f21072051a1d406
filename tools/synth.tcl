set_thread_count $::env(NUM_CORES)

# libraries, the macro's last since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach dir $::env(SYNTH_INCLUDE) {
    lappend rtl_options -include $dir
}
foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# registers stay as written, with their own polarity, so that the rtl check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_results > $::env(SYNTH_REPORTS)/results.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
