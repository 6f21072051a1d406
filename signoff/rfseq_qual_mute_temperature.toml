include = ["signoff/rfseq_qual_mute.toml", "signoff/rfseq_corners.toml"]
name = "rfseq_qual_mute_temperature"
