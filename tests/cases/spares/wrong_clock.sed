# A bad input for scripts/spare_report.tcl, made from the placed DEF of the flow. @FLOP@ stands for a spare
# flop of core_clk and is filled in from the spare list. Its clock pin moves to the host_clk port net, so the
# report must fail on the flop's clock.
s/ ( @FLOP@ CLK )//
/^ *- host_clk ( PIN host_clk )/s/( PIN host_clk )/( PIN host_clk ) ( @FLOP@ CLK )/
