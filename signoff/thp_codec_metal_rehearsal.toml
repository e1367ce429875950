include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
name = "thp_codec-metal_rehearsal"
design = "$sources/design.json"

# The rehearsal runs on a copy of release 1.2; a stand-in of it can be named with -D.
[vars]
sources = "build/spares/src"
start = "build/spares/results/final.def"
rehearsal = "build/metal_rehearsal"

[files]
def = "$rehearsal/results/final.def"
gds = "$rehearsal/results/final.gds"

# Only wires and vias may change: every cell, fill too, stays where release 1.2 put it.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]
