# A small metal fix for scripts/spare_report.tcl, made from the placed DEF of the flow. spare_g00_flop0 becomes
# a toggle: its Q feeds spare_g00_inv0, whose output feeds input A of spare_g00_nand0, whose output goes back
# to the flop's D. The flop stays on its scan chain, and input B of the NAND stays on the tie net.
s/ ( spare_g00_inv0 A )//
s/ ( spare_g00_nand0 A )//
s/ ( spare_g00_flop0 D )//
/^ *- spare_g00_flop0_scan /s/( spare_g00_flop0 Q )/( spare_g00_flop0 Q ) ( spare_g00_inv0 A )/
/^NETS [0-9]* ;/a\
    - fix_toggle_n ( spare_g00_inv0 Y ) ( spare_g00_nand0 A ) + USE SIGNAL ;\
    - fix_toggle_next ( spare_g00_nand0 Y ) ( spare_g00_flop0 D ) + USE SIGNAL ;
