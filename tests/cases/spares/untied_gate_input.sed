# A bad input for scripts/spare_report.tcl, made from the placed DEF of the flow. It takes input A of
# spare_g00_nand0 off the group's tie net and leaves it unconnected. The report must fail on that input.
s/ ( spare_g00_nand0 A )//
