include = ["signoff/rfseq.limits.toml", "signoff/rfseq_common.toml"]

[files]
synth = "build/flow/final/rfseq_synth.v"
def = "build/flow/final/6_final.def"
gds = "build/flow/final/rfseq.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfseq_shift.sdc"]
