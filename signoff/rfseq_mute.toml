include = ["signoff/rfseq.limits.toml", "signoff/rfseq_mute_common.toml"]

[files]
synth = "build/mute_fix/rfseq_synth.v"
def = "build/mute_fix/base/6_final.def"
gds = "build/mute_fix/base/rfseq.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfseq_shift.sdc"]

[frozen]
start = "build/flow/final/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "the channel mute is a metal-only fix on the spare cells of the routed base revision, and it reroutes only the nets whose pins it changes, on met1 to met4, so via4 and met5 stay as they are"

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
