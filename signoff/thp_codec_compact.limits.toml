# thp_codec, compact derivative: the specification's limits for the THP TCM codec macro in the
# narrower slot of the cost-reduced chip

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_fanout = 20
max_delay_ns = 7.5

# functional mode
[[timing.clock]]
name = "sym_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = "sym_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# west edge, framer a few hundred microns away
[[timing.port]]
name = "tx_pld_*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 60
against = "mean"

[[timing.port]]
name = "rx_pld_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 60
against = "mean"

# east edge, front end abutting
[[timing.port]]
name = "tx_sym_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rx_sym_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# south edge, register port on the control clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# clocks, resets and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: every port, south-edge budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# sustained 256-QAM workload of the testbench
[[goal]]
figure = "bench_tx_payload_mbps"
min = 931.0

[[goal]]
figure = "bench_rx_payload_mbps"
min = 931.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 5

[[goal]]
figure = "bench_rx_latency_cycles"
max = 268

# outline given by the chip: 1,344.00 x 997.92 um
[[goal]]
figure = "die_width_um"
min = 1343.99
max = 1344.01

[[goal]]
figure = "die_height_um"
min = 997.91
max = 997.93

[[goal]]
figure = "die_area_um2"
min = 1341180
max = 1341230

# the chip's power budget for the codec at 133 MHz, workload of the testbench
[[goal]]
figure = "power_mw"
max = 75.0
