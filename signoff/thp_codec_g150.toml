include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml"]
name = "thp_codec-g150"
design = "$sources/design.json"

# Release 2.0, the 150 MHz grade of release 1.3, laid out afresh in the slot of 1.0 to 1.3
[vars]
sources = "build/g150/src"
layout = "build/g150"

[files]
synth = "$layout/results/synth.v"
def = "$layout/results/final.def"
gds = "$layout/results/final.gds"

# The constraints take the grade's symbol period and the bound on its crossings and reset inputs
# from these settings, whatever the shell exports.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SYM_CLK_PERIOD = "6.666", CROSSING_BOUND = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SYM_CLK_PERIOD = "6.666", CROSSING_BOUND = "6.666" }

# The chip's top level takes the grade in the slot of 1.3: same die, core, pins and pin order.
[frozen]
start = "build/rx_lost/results/final.def"
keep = ["pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 6.666

[[goal]]
figure = "bench_tx_payload_mbps"
min = 1050.0

[[goal]]
figure = "bench_rx_payload_mbps"
min = 1050.0

[[goal]]
figure = "power_mw"
max = 90.0

# The open flag of the held symbol reset reads the raw pin twice: a confirmed assertion clears it
# at once through its reset, and its D samples sym_rst_n to set it again. It sets only while the
# request is already high through the pin itself, so a late or metastable capture moves only the
# edge at which it sets. The bench's reset_window run sweeps the pin's edges against both clocks.
[[crossing]]
scheme = "other"
from = ["sym_rst_n"]
to = ["spare_south_1_flop_1"]
reason = "open flag of the held symbol reset: cleared at once by a confirmed assertion, set again only while sym_rst_n is high, when the request is high through the pin itself"
