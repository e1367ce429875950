include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
name = "thp_codec-spares"
design = "build/spares/src/design.json"

[files]
synth = "build/spares/results/synth.v"
def = "build/spares/results/final.def"
gds = "build/spares/results/final.gds"

# Release 1.2 is an ECO on the routed database of release 1.1.
[frozen]
start = "build/eco/results/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_rx_count_80", "eco_rx_count_81", "spare_*_flop_*"]
reason = "eco_rx_count_80 and eco_rx_count_81 are the two version cells of release 1.1 at read-data bits 8 and 9, which the version gates of bits 8 to 15 replace; the spare flops count as new clock-tree sinks, though their clock pins are tied low and no clock reaches them"

# the ECO's own targets, bounded from the estimates of the specification
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 1000
