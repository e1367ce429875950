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

# The open flag of the held symbol reset reads the raw pin twice: a confirmed assertion clears it
# at once through its reset, and its D samples sym_rst_n to set it again. It sets only while the
# request is already high through the pin itself, so a late or metastable capture moves only the
# edge at which it sets. The bench's reset_window run sweeps the pin's edges against both clocks.
[[crossing]]
scheme = "other"
from = ["sym_rst_n"]
to = ["spare_south_1_flop_1"]
reason = "open flag of the held symbol reset: cleared at once by a confirmed assertion, set again only while sym_rst_n is high, when the request is high through the pin itself"
