include = ["signoff/thp_codec.limits.toml", "signoff/thp_codec.shared.toml", "signoff/thp_codec.feeds_1.0.toml", "signoff/thp_codec.modes.toml"]
name = "thp_codec-rx_count"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/results/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# Release 1.1 is an ECO on the routed database of release 1.0.
[frozen]
start = "build/flow/results/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_rx_count_*", "u_reg_file.rx_count*", "u_reg_file.u_rx_count_gate*"]
reason = "the receive symbol counter, its clock gate and leaf buffers, the read-data patch, fanout, scan-link and hold cells are the ECO's new cells; they stand in free sites of the south region"

# the ECO's own targets, bounded from the estimates of the specification
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 450
