# A bad input for scripts/spare_report.tcl, made from the placed DEF of the flow. It removes spare_g00_xor
# with its connections, so the report must fail on that cell of the spare list.
/^ *- spare_g00_xor sky130_fd_sc_hd__xor2_1 /d
s/ ( spare_g00_xor [AB] )//g
