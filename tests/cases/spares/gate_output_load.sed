# A bad input for scripts/spare_report.tcl, made from the placed DEF of the flow. It moves input A of
# spare_g00_inv1 from the tie net onto a new net driven by spare_g00_inv0, as a metal fix left half done.
# The report must fail on the output of spare_g00_inv0 and on the input of spare_g00_inv1.
s/ ( spare_g00_inv1 A )//
/^NETS [0-9]* ;/a\
    - spare_g00_inv0_out ( spare_g00_inv0 Y ) ( spare_g00_inv1 A ) + USE SIGNAL ;
