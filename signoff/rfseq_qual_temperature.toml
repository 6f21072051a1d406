include = ["signoff/rfseq_qual.toml", "signoff/rfseq_corners.toml"]
name = "rfseq_qual_temperature"
