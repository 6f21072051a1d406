# A bad input for scripts/spare_report.tcl, made from the placed DEF of the flow. It takes RESET_B of
# spare_g00_flop0 off the tie cell's HI net and leaves it unconnected. The report must fail on that pin.
s/ ( spare_g00_flop0 RESET_B )//
