include = ["signoff/rfseq_layout.toml"]
design = "design.json"
