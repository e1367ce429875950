include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
name = "thp_codec-g150_trial"
design = "$layout/src/design.json"

# The timing trial of the 1.3 sources at 6.666 ns is placed and never routed. Only its frozen check
# runs, on the placed DEF: the die, the core and the pins must be those of release 1.3.
[vars]
layout = "build/g150_trial"

[files]
synth = "$layout/results/synth.v"
def = "$layout/place.def"

[frozen]
start = "build/rx_lost/results/final.def"
keep = ["pins", "pin_order", "outline"]
