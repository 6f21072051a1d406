# repair on extracted wires: each round is routed and extracted again, and a round that loses is undone
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_ARGS)
