# routed clock wires differ from their estimates, so the tree is evened out once more on extracted wires.
# The detailed route step bars no cells itself, and the probe cells carry metal on every layer, so the
# platform's list is barred first.
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_tree -max_skew 0.35 -no_timing -rounds 4 -more_rounds

# gates that the tree moved lengthen the signal nets into them, so limits are repaired on the new wires
repair_routed_timing -rounds 2 -skip_hold
