include = ["signoff/rfseq_layout.toml"]

# the patched copy of the sources, written by make mute-source
design = "build/mute/design.json"
