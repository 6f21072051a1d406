# channel mute, last step: the spliced layout as a database and a netlist, with its antenna and wiring
# checks
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FIXED_DEF)
set block [ord::get_db_block]

set opens [check_wiring]
puts "mute fix: wiring faults $opens"
check_antennas -report_file $::env(OUT_DIR)/antennas.txt
write_db $::env(OUT_DIR)/6_final.odb
write_verilog $::env(OUT_DIR)/6_final.v
