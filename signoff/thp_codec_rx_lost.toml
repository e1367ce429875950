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
except = ["spare_receive_6_flop_1", "spare_south_7_flop_1", "spare_south_4_flop_1"]
reason = "spare_receive_6_flop_1 (the loss register), spare_south_7_flop_1 (the RX_LOST flag) and spare_south_4_flop_1 (the open flag of the held symbol reset) are spare flops of release 1.2 whose clock pins move from their island's tie to a sym_clk leaf; they are the change's three new sinks of the clock tree"

# the change's own targets, bounded from the estimates of the specification
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 60

# The open flag of the held symbol reset reads the raw pin twice: a confirmed assertion clears it
# at once through its reset, and its D samples sym_rst_n to set it again. It sets only while the
# request is already high through the pin itself, so a late or metastable capture moves only the
# edge at which it sets. The bench's reset_window run sweeps the pin's edges against both clocks.
[[crossing]]
scheme = "other"
from = ["sym_rst_n"]
to = ["spare_south_4_flop_1"]
reason = "open flag of the held symbol reset: cleared at once by a confirmed assertion, set again only while sym_rst_n is high, when the request is high through the pin itself"
