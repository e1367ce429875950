include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
