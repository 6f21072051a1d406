include = ["signoff/rfseq_layout.toml"]
design = "design.json"

# the cases beyond design.json's twelve runs, with the same bench: the channel mute and the races at the
# ports (make cases-bench runs them on the RTL, and make cases-bench-fails on copies with a fault put back)
[[extra_bench]]
top = "rfseq_tb"
files = ["tb/rfseq_tb.sv"]
plusargs = [
    "+test=mute_channel",
    "+test=mute_all",
    "+test=mute_edges",
    "+test=mute_resets",
    "+test=swap_write_race",
    "+test=restart_after_fire",
    "+test=late_then_reset",
    "+test=ready_core_reset",
    "+test=time_read_reset",
    "+test=reset_overlap",
]
