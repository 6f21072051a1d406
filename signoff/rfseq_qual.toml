include = ["signoff/rfseq.limits.toml", "signoff/rfseq_common.toml"]

[files]
synth = "build/flow/final/rfseq_synth.v"
def = "build/eco/final/6_final.def"
gds = "build/eco/final/rfseq.gds"

# the qualification stepping raises the hold margin of every clock
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.4]

# the 1.0 ns transition limit is set in these SDC files, because the included limits already fix max_slew_ns
[[mode]]
name = "func"
sdc = ["constraints/rfseq_qual_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfseq_qual_shift.sdc"]

# the ECO starts from the routed base revision
[frozen]
start = "build/flow/final/6_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
