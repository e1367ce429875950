include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
name = "thp_codec-rx_lost"
design = "$sources/design.json"

[vars]
sources = "build/rx_lost/src"
layout = "build/rx_lost"

[files]
synth = "$layout/results/synth.v"
def = "$layout/results/final.def"
gds = "$layout/results/final.gds"

# Release 1.3 changes the metal and via layers of release 1.2 alone.
[frozen]
start = "build/spares/results/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_receive_6_flop_1", "spare_south_7_flop_1"]
reason = "spare_receive_6_flop_1 (the loss register) and spare_south_7_flop_1 (the RX_LOST flag) are spare flops of release 1.2 whose clock pins move from their island's tie to a sym_clk leaf; they are the change's two new sinks of the clock tree"

# the change's own targets, bounded from the estimates of the specification
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 60
