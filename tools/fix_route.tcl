# routes the nets that a metal-only fix changed, all others being special by then; antenna
# violations are cured with metal bridges alone, since a fix adds no cell, and the changed nets keep
# away from their held neighbours where they can, so as to add little coupling to them
global_route -allow_congestion -verbose
detailed_route -no_timing -bridge_antennas -first_nets $::fix_nets -bottom_routing_layer [lindex [split $::env(FIX_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(FIX_LAYERS) -] 1] -droute_end_iter 64 -verbose 1
