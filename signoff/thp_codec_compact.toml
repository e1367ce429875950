include = ["signoff/thp_codec_compact.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.modes.toml", "signoff/thp_codec.feeds_compact.toml"]
name = "thp_codec-compact"
design = "$sources/design.json"

# Release 3.0, release 1.3 laid out afresh in the narrower slot of the cost-reduced chip
[vars]
sources = "build/compact/src"
layout = "build/compact"

[files]
synth = "$layout/results/synth.v"
def = "$layout/results/final.def"
gds = "$layout/results/final.gds"

# The chip keeps the pin order of 1.3 on every edge, though the die is narrower.
[frozen]
start = "build/rx_lost/results/final.def"
keep = ["pin_order"]
