include = ["signoff/rfseq.toml", "signoff/rfseq_corners.toml"]
name = "rfseq_temperature"
