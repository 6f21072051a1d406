include = ["signoff/rfseq_mute.toml", "signoff/rfseq_corners.toml"]
name = "rfseq_mute_temperature"
