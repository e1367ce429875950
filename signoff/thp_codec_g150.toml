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
