# the qualification stepping changes only the hold margin and the transition limit, so the base
# constraints are read first and those two are then set again
source [file join [file dirname [file normalize [info script]]] rfseq_shift.sdc]

# clocks
set_clock_uncertainty -hold 0.06 [all_clocks]

# clk and host_clk may reach the block up to 0.25 ns apart, so paths between them carry that on top
set_clock_uncertainty -hold 0.31 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_clock_uncertainty -hold 0.31 -from [get_clocks host_clk] -to [get_clocks core_clk]

# limits
set_max_transition 1.0 [current_design]
