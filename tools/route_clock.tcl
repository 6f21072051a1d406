# routed clock wires differ from their estimates, so the tree is evened out once more on extracted wires.
# The detailed route step bars no cells itself, and the probe cells carry metal on every layer, so the
# platform's list is barred first.
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# hold across the domains was repaired for the offset of the two trees before the round, so the host
# tree is brought back to it afterwards
source [file join [file dirname [info script]] .. flow host_latency.tcl]
extract_parasitics -for_timing
set offset [domain_offset]

# clocks that paths join are judged together, by their spread over the registers of both trees, so a
# round that brings the core tree earlier as a whole looks worse against the host tree and is undone.
# The clocks are parted for the round.
set_clock_groups -asynchronous -name routed_round -group core_clk -group host_clk
repair_clock_tree -max_skew 0.35 -no_timing -rounds 4 -more_rounds
unset_clock_groups -asynchronous -name routed_round

# host pads, with the offset kept 0.1 ns inside the 0.25 ns that the clock report allows
set offset_limit 0.15
extract_parasitics -for_timing
set pass 0
while {1} {
    global_route -start_incremental
    set change [trim_host_tree $offset $offset_limit]
    detailed_placement
    global_route -end_incremental
    if {!$change} {
        break
    }
    if {[incr pass] > 3} {
        utl::error FLW 988 "host tree still off its offset to the core tree after three passes"
    }
    detailed_route
    extract_parasitics -for_timing
}

# gates that the tree moved lengthen the signal nets into them, so limits are repaired on the new wires
repair_routed_timing -rounds 2 -skip_hold
