# repair on extracted wires: each round is routed and extracted again, and a round that loses is undone;
# loads are repaired 10% under their limits
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) -extract_args {-exact} -design_args {-cap_margin 10} {*}$::env(ECO_ARGS)
