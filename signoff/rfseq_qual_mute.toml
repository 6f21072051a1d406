include = ["signoff/rfseq.limits.toml", "signoff/rfseq_mute_common.toml"]

[files]
synth = "build/mute_fix/rfseq_synth.v"
def = "build/mute_fix/qual/6_final.def"
gds = "build/mute_fix/qual/rfseq.gds"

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

# the start is the qualification revision after its ECO, which is not run again
[frozen]
start = "build/eco/final/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "the channel mute is a metal-only fix on the spare cells of the qualification revision, and it reroutes only the nets whose pins it changes, on met1 to met4, so via4 and met5 stay as they are"

# only the nets whose pins the fix changes are routed, 160 in its list of changed nets
[[goal]]
figure = "nets_rerouted"
max = 160

[[extra_bench]]
top = "rfseq_tb"
files = ["tb/rfseq_tb.sv"]
plusargs = [
    "+test=../../build/mute/tests/cases/mute_channel",
    "+test=../../build/mute/tests/cases/mute_all",
    "+test=../../build/mute/tests/cases/mute_edges",
    "+test=../../build/mute/tests/cases/mute_resets",
]
