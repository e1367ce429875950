# thp_codec

`thp_codec` is the Tomlinson-Harashima precoded trellis-coded modulation codec
of a 130 nm microwave backhaul modem, hardened as one flat macro on IHP SG13G2.
The transmit path encodes 7-bit payload words with an 8-state rate-2/3 trellis
code, maps them onto 16-, 64- or 256-QAM and precodes them with a five-tap
complex feedback filter. The receive path reduces equalized symbols modulo the
same lattice and decodes them with a Viterbi decoder whose survivors sit in
five 64x64 SRAMs. An LMS updater estimates the residual interference for the
far end's precoder, and a register port on the 50 MHz control clock configures
everything. Both paths take one symbol per cycle of the 133 MHz symbol clock.

| release 1.3 (133 MHz) | release 2.0 (150 MHz) | release 3.0 (133 MHz, compact) |
|---|---|---|
| ![thp_codec floorplan of release 1.3: cells coloured by unit, spare islands in black, the spares used by 1.3 ringed in yellow, ECO cells in magenta, SRAM stack in grey, pins in black](doc/thp_codec_floorplan.png) | ![thp_codec floorplan of release 2.0: cells coloured by unit, spare islands in black, the held reset's spares ringed in yellow, the receive symbol count in magenta, SRAM stack in grey, pins in black](doc/thp_codec_floorplan_2.0.png) | ![thp_codec floorplan of release 3.0: the narrower die, the receive column as an L under the stack's east end, cells coloured by unit, spare islands in black, the held reset's spares ringed in yellow, SRAM stack in grey](doc/thp_codec_floorplan_3.0.png) |

The pictures show the routed blocks of releases 1.3 and 2.0 (1,496.64 x
997.92 um each) and 3.0 (1,344.00 x 997.92 um) with their cells coloured by unit: transmit path and precoder (red, north band),
receive front end and branch metrics (orange) and add-compare-select (purple)
in the receive column, survivor write and capture registers (green) in the
channels of the SRAM stack (grey), traceback and payload output (cyan) in the
west strip, LMS updater (olive) and register port (blue) in the south region.
The cells that the 1.1 and 1.2 ECOs added beside the register file are
magenta, and the 67 spare islands are the black clusters spread over every
region. The fifteen spares that release 1.3 used are ringed in yellow: the
loss register and its gates at the west edge of the receive column, beside
the receive input register, the flag and its gates in the south region,
beside the register file, and the held reset's flag and gates at the south
edge, beside the reset synchronizer. Release 2.0 is laid out afresh with the
same units in the same regions and 71 islands; the receive symbol count, part
of its RTL, is magenta there too. In 2.0 and 3.0 the five spares of the held
reset are ringed. The pictures are drawn by `make floorplan-picture
FLOW_BUILD=build/rx_lost PICTURE_USED=build/rx_lost/used_spares_1.3.txt`,
`FLOW_BUILD=build/g150` and `FLOW_BUILD=build/compact`
(`scripts/unit_picture.py`) from run 31's build; the routed layouts and
congestion maps of 2.0 and 3.0, drawn before the held reset from the base
layouts, are `doc/thp_codec_layout_2.0.png`, `doc/thp_codec_congestion_2.0.png`,
`doc/thp_codec_layout_3.0.png` and `doc/thp_codec_congestion_3.0.png`. In 3.0
the receive column is an L: add-compare-select (purple) east of the stack,
the front end and branch metrics (orange) in its lower part under the stack's
east end, and the south region (olive, blue) narrower.

Release 1.1 added the receive symbol count RX_COUNT (address 0x08). Release
1.2 takes the ID version field from tie cells and adds islands of spare cells,
so that a later fix can be made on the metal masks alone. Both are built as
ECOs, 1.1 on the routed layout of 1.0 and 1.2 on that of 1.1. Release 1.3, the
first such fix, adds the sticky status flag RX_LOST (STATUS bit 4), set by
every symbol that arrives while the receive path is disabled, holds the
symbol reset asserted until `sym_rst_n` rises, however soon after the end of
another reset it falls, and reads 0x54480405 in ID. It changes only the metal
and via masks of 1.2 and uses fifteen of its spares. The 1.0 RTL, testbench,
constraints and flow are unchanged, the changes are the patches
`eco/rx_count.patch`, `eco/revision.patch`, `eco/rx_lost.patch` and
`eco/reset_assert.patch`, and `make eco`, `make spares` and `make rx-lost`
apply them to copies, synthesize them and edit the routed databases. The
held reset goes into 1.3, 2.0 and 3.0 alike as a metal-only change
(`eco/reset_assert_edit.tcl`), and the bench run `reset_window` fails on the
reset controller before it (`make reset-window-bad`). On the working build of
fb44454, the three releases gave SIGNOFF PASS with `--record` (run 31,
`runs/14_reset_assert.rst`), and from a clean checkout of 2576bbc with the
locked files beside it `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS
for all six releases, the lock compared in each, with the final DEFs and
recorded figures of run 31 (run 32). On that build `make release`, `make
release-2.0` and `make release-3.0` gave SIGNOFF PASS with `--release`, 31
checks passed each, the lock and the record among them (run 32).

Release 2.0 is the 150 MHz speed grade of 1.3 in the same slot: the 1.3 RTL,
register map, ID, cycles and latencies at a symbol period of 6.666 ns
(1,050.1 Mb/s each way), with the die, core, pins and pin order of 1.3 and
new base masks. The same flow lays it out from synthesis to GDS with the
period, the outline, planned reset trees and port-register balancing as
settings, and a stage of its own places the spare islands and revision pairs
after routing (`make g150`, `grade/g150.mk`). The layout is made in
`build/g150_base` from the 1.3 sources before the held reset, which then goes
in as a metal-only change in `build/g150`. It has its own sign-off
configuration, `signoff/thp_codec_g150.toml`. The testbench, the model and
the three release patches are locked, and the grade's RTL files are checked
to be those of 1.3 byte for byte. From a clean checkout of 2b3e99a,
`make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for all five
releases, with the final DEFs of 1.0 to 1.3 unchanged (run 27), and the 2.0
views and their checks were built on the working build of the same commit
(run 26). On that build `make release-2.0` gave SIGNOFF PASS with
`--release`, 31 checks passed, the lock and the record among them (run 26).
The glitch check added with 3.0 finds two misses on 2.0, listed in
`signoff/pending`.

Release 3.0 is 1.3 at 133 MHz in the narrower slot of a cost-reduced chip:
a die of 1,344.00 x 997.92 um, 10.2% smaller, with the west and east pins at
1.3's heights and the south pins in 1.3's order. `make compact`
(`grade/compact.mk`) lays the 1.3 sources out afresh with the flow of 2.0, an
outline written by `scripts/compact_outline.py`, a receive column shaped as an
L under the stack's east end and a wiring plan for it, in
`build/compact_base`, and the held reset goes in as a metal-only change in
`build/compact`; its configuration is
`signoff/thp_codec_compact.toml`, bound by the lock to the compact's limits.
The feed points of each outline now have a file of their own. From a clean
checkout of 5c9a9a7 with the locked files beside it, `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for all six releases, the lock
compared in each, with the final DEFs of 1.0 to 2.0 unchanged and 3.0's equal
to that of the working build, and `make release-3.0` on that build gave
SIGNOFF PASS with `--release`, 31 checks passed (run 30). Four items stay
open on 3.0 and one on 2.0 (`signoff/pending`); while the 3.0 clock report
fails on port-register skew, `make signoff` ends with an error after the last
sign-off has passed.

## Targets and results

### Release 3.0 against 1.3

The 3.0 column gives the sign-off run on the working build of 264c76b (run 29,
`runs/13_compact.rst`, final DEF 407b9a31) unless the row names another run.
Run 30 signed the same layout off from a clean checkout of 5c9a9a7 with the
same figures. That layout is now the base of 3.0: the held symbol reset goes
in on a copy of it as a metal-only change of 15 nets and five spares (final
DEF 15e69873), and rows that name run 31 were measured on that result, on the
working build of fb44454 (`runs/14_reset_assert.rst`). The 1.3 column is run
24.

| target | limit | 1.3 | 3.0 | commit, run | status |
|---|---|---|---|---|---|
| die | 1,344.00 x 997.92 um, 1,341,180 to 1,341,230 um2 (3.0 goals) | 1,496.64 x 997.92 um | 1,344.00 x 997.92 um, 1,341,204 um2 | 264c76b, run 29 | closed |
| pins and pin order | 1.3's 159 signal pins, same edges and order, west and east at 1.3's heights | frozen from 1.0 | sign-off's frozen check of the pin order against the 1.3 DEF passes; the LEF check finds 1.3's 159 signal pins on the same edges in the same order, west and east ones at the same heights, and fails on a moved pin (`make compact-lef-check`, `-bad`) | 264c76b, run 29 | closed |
| RTL | the 1.3 RTL unchanged | n/a | 21 files byte for byte those of the 1.3 copy (`make compact-rtl-check`); a changed file fails | 264c76b, run 28 | closed |
| setup, slow corner, 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.253 ns | +0.324 ns functional (add-compare-select), +1.216 ns shift | 264c76b, run 29 | closed |
| setup by path group, sign-off's extraction | positive; under +0.1 ns explained | add-compare-select +0.253 ns | first-tap loop +0.540, R2 update +0.569, add-compare-select +0.323, SRAM read +1.750, LMS +0.403, the rest +0.475 ns | 264c76b, run 29 | closed |
| hold, both corners and modes | at least +0.05 ns at sign-off (3.0) | +0.212 slow, +0.090 fast | +0.165 ns fast, +0.481 ns slow, both modes, on the scan link from the held reset's flag into `u_reg_file.read_data[15]` (+0.184 ns in run 29, before it); repair margin 0.19 ns from the measured gap of 0.135 ns on 2.0 | fb44454, run 31 | closed |
| payload throughput and latencies | 931 Mb/s; 5 and 268 cycles | 931.1 Mb/s, 3 and 265 | 931.1 Mb/s each way, 3 and 265 cycles, on the RTL and the final netlist | 264c76b, run 29 | closed |
| power on the workload, typical corner | 75.0 mW (3.0 goal) | 72.0 mW | 73.88 mW (73.87 mW in run 29; own estimate by unit 74.1 mW calibrated, `make compact-power`, run 29) | fb44454, run 31 | closed |
| DRC, LVS, antennas, IR drop | no marker, 3% | 0 markers, 0.33% | 0 DRC markers, LVS clean, antennas pass, IR drop 0.39% (4.72 mV) at the compact's 157 feed points | 264c76b, run 29 | closed |
| equivalence, coverage, mutants | proved, 90%, 26 of 30 | proved, 100%, 28 of 30 | proved; 100%; 28 of 30, 18 of 20 | 264c76b, run 29 | closed |
| global route before detailed routing (finding L1) | overflow 0; headroom read at 0, 5 and 10% | 1.0: 1, 1, 15 at 0, 5, 10% | after the tree 1, 8, 12 and 69 tracks at 0, 5, 10 and 15% (2.0: 0, 1, 73, 263); the route stage ends 3 tracks over at the stack's corners, left to the detailed router (0 violations) | 264c76b, run 28 | open |
| region fill | 70% placed (1.0's bound) | 1.0: at most 61% | north 59.9, receive 68.2, south 62.0%; final 65.3, 76.8, 70.2% against the compact's final bound of 80% | 264c76b, run 28 | closed |
| crosstalk on reset and clock pins (finding L4) | peak at most 20% of the supply | n/a | 1,770 nets, worst 19.9%, after double spacing on four island tie nets that missed (36.2% worst before, run 29) (`make compact-glitch`) | fb44454, run 31 | closed |
| port-register skew (own clock report) | 2% of the period: 0.150 ns | 0.057 ns | 0.204 ns slow (`u_tx_encoder.input_data[3]`), 0.141 ns fast, as in run 29 | fb44454, run 31 | open |
| SRAM input hold, clock slew (own clock report) | 0.1 ns margin; 0.15 ns | 0.121 ns; 0.088 ns | 0.201 ns fast; 0.113 ns slow, as in run 29 | fb44454, run 31 | closed |
| spare islands | every cell within 150 um of an island of its region | 67 islands, 144.4 um | 61 islands (1,586 cells, 5 used by the held reset); four receive islands found no room; receive 206.8, north 161.3, south 157.3 um; the report fails on these three alone | fb44454, run 31 | open |
| scan | flush through every chain | 565 to 566 flops | chains of 566 (two), 565 (five) and 104 flops, stitched afresh, the held reset's flag in chain 1; flush and four-state reset pass | fb44454, run 31 | closed |
| reset trees | recovery in shift mode | n/a | 6 levels, 683 buffers, insertion 1.064 to 1.681 ns, +1.729 ns | fb44454, run 31 | closed |
| held symbol reset | once asserted, the symbol reset stays asserted until `sym_rst_n` rises | n/a (1.3: see its table) | bench run `reset_window` passes on the RTL and in sign-off's gate simulation of the synthesized and final netlists; metal-only change of 5 spares in `south_1`, 3 named cuts, 15 nets; sign-off proves the final netlist equal to the synthesized four-patch RTL | fb44454, run 31 | closed |
| metal-only rehearsal | no cell added, frozen base layers | passes (1.2) | passes on the layout with the held reset: 4 more spares, one named cut, 13 nets rerouted (12 by sign-off's count), 0 cells added or moved; frozen, routing and antenna pass (`make compact-rehearsal`); its spare report fails only on the coverage above | fb44454, run 31 | closed |
| hand-off views | agree with sign-off | within 12 ps | within 15 ps of sign-off at every port group, mode and corner; mask list against 1.3: all 16 masks new, all 16 differ; LEF check passes (`make handoff HANDOFF_RELEASE=3.0`), on the layout with the held reset | fb44454, run 31 | closed |
| earlier releases | DEFs unchanged | n/a | 9f25fd45, 3d5d6414 and fcf5bfda, the bases e5aeb7e4 (1.3's loss flag), 54ea2ece (2.0) and 407b9a31 (3.0), and with the held reset f42a598b (1.3), a3451b0b (2.0) and 15e69873 (3.0) from a clean checkout, each release with SIGNOFF PASS, lock compared | 2576bbc, run 32 | closed |

### Release 2.0 against 1.3

The 2.0 column gives the sign-off run of all five releases from a clean
checkout of 2b3e99a (run 27, `runs/12_g150.rst`) unless the row names
another run; the 1.3 column is run 24. Runs 25 and 26 are the working build
of the same commit, whose final DEF has the checksum of run 27. That layout
(DEF 54ea2ece) is now the base of 2.0: the held symbol reset goes in on a
copy of it as a metal-only change of 15 nets and five spares (final DEF
a3451b0b), and rows that name run 31 were measured on that result, on the
working build of fb44454 (`runs/14_reset_assert.rst`).

| target | limit | 1.3 | 2.0 | commit, run | status |
|---|---|---|---|---|---|
| symbol clock period | 7.518 ns (1.3), 6.666 ns (2.0 goal) | 7.518 ns | 6.666 ns, timed from the configuration's own modes in a shell that sets neither period setting (finding K3) | 2b3e99a, run 27 | closed |
| setup, slow corner, 5% OCV | 0.23 ns uncertainty | +0.253 ns | +0.233 ns functional (add-compare-select), +1.228 ns shift | 2b3e99a, run 27 | closed |
| setup by path group, sign-off's extraction | positive; under +0.1 ns explained | add-compare-select +0.253 ns | first-tap loop +0.545, R2 update +0.552, add-compare-select +0.232, SRAM read +0.646, LMS +0.363, the rest +0.447 ns (`make g150-groups`) | 2b3e99a, run 26 | closed |
| hold, both corners and modes | 0.05 ns uncertainty | +0.212 slow, +0.090 fast | +0.256 ns slow, +0.100 ns fast (functional); +0.030 ns fast in shift mode, `scan_in[4]` to a scan input, as in run 27 | fb44454, run 31 | closed |
| reset bound in shift mode | one symbol period | met at 7.5 ns | 6.666 ns met by +1.336 ns through planned trees of 6 and 3 levels, insertion 0.99 to 1.71 ns (`make g150-reset-trees`; +1.454 ns in run 26, before the held reset lengthened the pin's net to its flag); the trial missed by 0.535 ns | fb44454, run 31 | closed |
| payload throughput at 256-QAM | 931 Mb/s (1.3), 1,050 Mb/s (2.0 goal) | 931.1 Mb/s | 1,050.1 Mb/s each way, on the RTL and the final netlist | 2b3e99a, run 27 | closed |
| latencies | at most 5 and 268 cycles | 3 and 265 | 3 and 265 | 2b3e99a, run 27 | closed |
| power on the workload, typical corner | 90 mW (2.0 goal) | 72.0 mW | 81.02 mW (81.00 mW in run 27; own estimate by unit: 81.4 mW, `make g150-power`) | fb44454, run 31 | closed |
| port-register skew (own clock report) | 2% of the period: 0.150 ns (1.3), 0.133 ns (2.0) | 0.057 ns | 0.094 ns slow, 0.042 ns fast; two transmit input registers moved to an earlier leaf | fb44454, run 31 | closed |
| SRAM input hold (own clock report) | 0.1 ns margin at both corners | 0.121 ns | 0.132 ns (fast; 0.123 ns in run 26) | fb44454, run 31 | closed |
| register clock-pin slew (own clock report) | 0.15 ns at every corner | 0.088 ns | 0.115 ns (slow); SRAM clock pins 0.325 ns, reported and not held | 2b3e99a, run 26 | closed |
| die, core, pins and pin order | those of 1.3 | frozen from 1.0 | sign-off's frozen check against the 1.3 DEF passes | 2b3e99a, run 27 | closed |
| RTL | the 1.3 RTL unchanged | n/a | 21 files byte for byte those of the 1.3 copy (`make g150-rtl-check`); a changed file fails | 2b3e99a, runs 25 and 27 | closed |
| cells | about 31,000, ceiling 62,000 | 32,400 synthesized, 39,880 placed | 33,166 synthesized, 40,577 placed with 1,846 spare and tie cells | 2b3e99a, run 25 | closed |
| global-route headroom after the tree | overflow 0 (finding J4) | 0/5/10/15% cuts: 1, 1, 15, 108 tracks (1.0) | 0, 1, 73 and 263 tracks; receive column Metal2 at capacity in 31.3% of gcells, Metal3 in 20.0% | 2b3e99a, run 25 | closed |
| scan | flush through every chain | 565 to 566 flops | chains of 566 (two), 565 (five) and 104 flops, stitched afresh, the held reset's flag in chain 1; flush and four-state reset pass | fb44454, run 31 | closed |
| spare islands (finding K1) | every cell within 150 um of an island of its region | 67 islands, 144.4 um | 71 islands, 147.7 um, 5 spares used by the held reset; revision pairs abut (centres 1.92 um apart); spare report passes | fb44454, run 31 | closed |
| held symbol reset | once asserted, the symbol reset stays asserted until `sym_rst_n` rises | n/a (1.3: see its table) | bench run `reset_window` passes at 6.666 ns on the RTL and in sign-off's gate simulation of the synthesized and final netlists; metal-only change of 5 spares in `south_1`, 3 named cuts, 15 nets; sign-off proves the final netlist equal to the synthesized four-patch RTL | fb44454, run 31 | closed |
| metal-only rehearsal on the layout | no cell added, frozen base layers | passes (1.2) | passes on the layout with the held reset: 4 more spares, one named cut, 12 nets rerouted, 0 cells added or moved; its spare report passes with 9 used (`make g150-rehearsal`) | fb44454, run 31 | closed |
| DRC, LVS, antennas, IR drop | no marker, 3% | 0 markers, 0.33% | 0 DRC markers, LVS clean (SRAMs as black boxes), antennas pass, IR drop 0.37% (4.48 mV) | 2b3e99a, run 27 | closed |
| equivalence, coverage, mutants | proved, 90%, 26 of 30 | proved, 100%, 28 of 30 | proved; 100% lines and branches; 28 of 30, 18 of 20 | 2b3e99a, run 27 | closed |
| hand-off views and LEF pins | agree with sign-off; pins of 1.3 | within 12 ps | within 16 ps of sign-off at every port group, mode and corner; 161 LEF pins equal to 1.3's, a moved pin fails; mask list against 1.3: all 16 masks new, 14 differ (`make handoff HANDOFF_RELEASE=2.0`), the same on the layout with the held reset | 2b3e99a, run 26; fb44454, run 31 | closed |

### Release 1.3

Figures are those of release 1.3 with the held symbol reset, from its sign-off
on the working build of fb44454 (run 31, `runs/14_reset_assert.rst`) where the
row names that run, and otherwise from the sign-off run from a clean checkout
of 79505f2 (run 24, `runs/11_g150_prep.rst`, the same as in run 19 of
`runs/10_rx_lost.rst`), before the held reset; run 31 gave the same figure
for each of those rows, or the row says what changed.
Those of 1.2 are in `runs/09_spares.rst`, those of 1.1 in
`runs/08_eco_rx_count.rst` and those of 1.0 in `runs/06_closure.rst`.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| symbol clock, setup at 1.08 V 125 C with 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.253 ns slack (func), +1.022 ns (shift, at `read_data[4]` through the 1.3 mux) | 79505f2, run 24 | closed |
| control clock | 20 ns, 0.6 ns uncertainty | met in both modes | 79505f2, run 24 | closed |
| hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.202 ns slow, +0.086 ns fast (run 24: +0.212, +0.090), on the 1.1 scan link of chain 4 | fb44454, run 31 | closed |
| scan shift mode | 25 MHz, 9 ns port budget | setup +4.818 ns fast, +1.022 ns slow; flush of all 8 chains passes, the three new flops included (`make scan-shift`, final netlist, 131 unused spare flops left out) | fb44454, run 31 | closed |
| west, east and register ports | 3.8, 3.0 and 9 ns in and out | budgets held (sdc, clocks, slack) | 79505f2, run 24 | closed |
| port register skew (finding H4) | 2% of the period or 300 ps | 0.074 ns over 63 port registers, the loss register included (0.073 ns over 62 in 1.2) | 79505f2, run 24 | closed |
| transmit latency | at most 5 cycles | 3, on the RTL and on the final netlist (gate-level workload runs of sign-off) | 79505f2, run 24 | closed |
| receive latency | at most 268 cycles | 265, on the RTL and on the final netlist | 79505f2, run 24 | closed |
| payload throughput at 256-QAM | 931 Mb/s each way | 931.1 Mb/s each way | 79505f2, run 24 | closed |
| fanout of data nets | at most 20, 8 for the kit's cells | electrical check clean (worst 8) | 79505f2, run 24 | closed |
| outline (goal in the locked limits) | die 1,493,500 to 1,493,550 um2 | 1,496.64 x 997.92 um = 1,493,527 um2, unchanged from 1.0 | 79505f2, run 24 | closed, frozen |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check clean | 79505f2, run 24 | closed |
| static IR drop | 3% per rail | 0.33% (3.93 mV), fed at the TopMetal2 crossings | 79505f2, run 24 | closed |
| power on the workload | recorded | 71.96 mW at the typical corner (testbench workload; 71.95 mW in run 24); the spares leak 349 nW | fb44454, run 31 | recorded |
| cells | about 31,000, ceiling 62,000 | 32,317 synthesized (all four patches), 39,880 placed | fb44454, run 31 | closed |
| tap count | 4 to 8 from trial synthesis | 5 | 69d4d17, run 01 | closed |
| DRC and LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | 79505f2, run 24 | closed |
| coverage | 90% of lines and branches | 100% and 100% | 79505f2, run 24 | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (27 of 30 in runs where one equivalence proof times out) | 79505f2, run 24 | closed |
| equivalence, netlist to RTL | proved | sign-off `equiv` proves the 1.3 netlist, spare flops under their spare names, against the RTL with all four patches synthesized (4,292 of 4,292 registers); sign-off `rtl` rests on random cycles for 39 of 13,624 compare points | fb44454, run 31 | closed, see below |
| four-state reset | no control output unknown after reset | passes on the synthesized and final netlists (`make reset-xcheck`) | 79505f2, run 24 | closed |
| SRAM input hold (finding R10) | 0.1 ns margin at both corners | 0.121 ns worst (fast corner), `make clock-report` | 79505f2, run 24 | closed |
| 1.2 ECO: frozen 1.1 layout | no 1.1 cell moved; pins, pin order, outline, clock tree kept | frozen check passes on the rebuilt 1.2 layout: 0 cells moved or resized; the two removed version cells and the spare flops (new sinks to the check) excepted (finding G6) | 79505f2, run 24 (1.2 sign-off) | closed |
| 1.2 ECO: cells added (goal) | at most 2,000 | 1,625 by sign-off's count (1,767 with the unconnected diodes and ties) | 79505f2, run 24 (1.2 sign-off) | closed |
| 1.2 ECO: nets rerouted (goal) | at most 1,000 | 794 | 79505f2, run 24 (1.2 sign-off) | closed |
| ID version from revision ties (finding G5) | ID 0x54480405 in 1.3 (0x54480305 in 1.2), read-data bits 15..8 repaired in 1.2 | 0x54480405 read on the RTL and the final netlist (sign-off bench and gate simulation), bits 0 to 2 moved to their other ties; the 1.2 read-data endpoints +1.208 ns setup and +0.326 ns hold before and after its repair round | 79505f2, run 24 | closed |
| spare coverage (finding G3) | every cell within 150 um of an island of its own region | worst 144.4 um (receive), 67 islands, regions taken from the database (`make spare-report`); fails with the south islands removed | 79505f2, run 24 | closed |
| spare ties and outputs | inputs tied, at most 8 loads a tie, outputs open, dont_touch, except the spares a change lists as used | spare report passes on 1,742 spare and tie cells, 15 of them used by 1.3 and listed with their functions; fails on four bad copies (`make spare-report-bad`) | fb44454, run 31 | closed |
| spare flops off the chains (finding G4) | tracers leave out only tied spares | 131 left out on 1.3, 134 on 1.2; a plain or loaded unchained flop fails both checks | fb44454, run 31 | closed |
| metal-only rehearsal (findings G1, G2, H2) | no cell added, no router, antenna or hold violation; frozen base layers | passes with one named cut: spare flop clocked through its island's buffer and put into a scan link, 300 um route, version bit moved; hold +0.142 ns on the new paths; frozen, routing and antenna checks pass (`make metal-rehearsal`); an unlisted cut stops the change (`make metal-cut-bad`) | 50c8147, run 18 | closed |
| RX_LOST flag (findings H1, H3) | every symbol counted or lost, exactly one; W1C by 0x10; the loss wins; cycles as the interface gives | testbench `lost` passes on the RTL and, in sign-off's gate simulation, on the final netlist; eight wrong RTL variants fail it | 79505f2, run 24 | closed |
| 1.3: metal only on the 1.2 layout | no cell added, removed, moved or resized; base layers, pins, pin order, outline, clock tree kept | 89,843 cells before and after each of the two edits; frozen check against 1.2 passes with base layers kept, the three used spare flops excepted as new clock sinks; sign-off counts the three moved version ties as 3 added and 3 removed | fb44454, run 31 | closed |
| 1.3: cells added (goal) | at most 5 | 3 | fb44454, run 31 | closed |
| 1.3: nets rerouted (goal) | at most 60 | 55 (41 for the loss flag in run 24) | fb44454, run 31 | closed |
| 1.3: named cuts (finding H2) | only listed ordinary pins move | 3 listed and made for the loss flag (`read_data[4]` D, two SCD pins) and 3 for the held reset (both synchronizer stages' RESET_B, one SCD pin), each reported | fb44454, run 31 | closed |
| 1.3: held symbol reset | once asserted, the symbol reset stays asserted until `sym_rst_n` rises; no word, symbol or access before the second edge with it high | bench run `reset_window` (520 sequences, 0 to 200 ns in 0.77 ns steps after a control reset and between two symbol resets) passes on the RTL and, in sign-off's gate simulation, on the synthesized and final netlists; it fails on the reset controller before the change (`make reset-window-bad`) | fb44454, run 31 | closed |
| 1.3: new and changed nets | kit's slew, capacitance and fanout limits, fanout cap | 0 over in the change's check and in sign-off's electrical check; longest new route 544 um, antenna ratio 14.2 of 200, no diode | 9fc72de, runs 18 and 19 | closed |
| 1.3: scan chains | within one flop of each other, every used flop on a chain | 565 to 566 flops on the `sym_clk` chains (566 in chains 0 and 1); flush passes | fb44454, run 31 | closed |
| 1.3: masks that change | no base layer | Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; every other layer the same (`make mask-list`, layer-by-layer comparison of the 1.2 and 1.3 GDS), also with the held reset | 9fc72de, run 20; fb44454, run 31 | closed |
| testbench at any symbol period (finding J1) | all runs pass from 6.0 to 7.6 ns, no check removed; mutants at 6.666 ns at least as at 7.518 | 12 of 12 runs on the 1.3 copy at 6.0, 6.666, 7.0 and 7.518 ns (1,166.7, 1,050.1, 1,000.0 and 931.1 Mb/s, latencies 3 and 265); mutants 28 of 30 and 18 of 20 at both periods, coverage 100% (`make bench-period`) | 79505f2, run 23 | closed |
| given outline for the floorplan (finding J2) | die, core and pins of 1.0 kept; 1.0 to 1.3 unchanged without it | trial at 6.666 ns keeps pins, pin order and outline against the 1.3 DEF (sign-off's frozen check); without the setting the die grows to 1,508.16 x 1,005.48 um and 138 pins move; the four final DEFs keep their checksums | 05c2acf, run 22; 79505f2, run 24 | closed |
| 2.0 timing trial, 1.3 RTL at 6.666 ns (findings J3, J4) | a measurement: deficit of each path group after the tree | every functional group met at the slow corner after the tree: first-tap loop +0.451, R2 update +0.571, add-compare-select +0.278, SRAM read +0.771, LMS +0.352, the rest +0.425 ns; shift-mode reset bound -0.535 ns on 46 endpoints; global-route overflow 0; power estimate about 81.4 mW | 05c2acf, run 22 | measured; the grade is open |
| hand-off views | agree with sign-off's port timing | within 12 ps at every port group, mode and corner for 1.3 (and for 1.2 in run 17), within 11.8 ps with the held reset; the check allows 20 ps (`make handoff`); netlist and GDS contain the spares | 9fc72de, run 20; fb44454, run 31 | closed |

What is closed: every target above marked closed, and findings J3 to J5, K1 to K3 and L2 to L4 of
the design review. What stays open, with its reason in the run records:

- The scan links that release 1.1 made into the counter's flops stay as they
  are: those of chains 3 to 6 detour 1,052 to 1,895 um from the receive
  column to the south region (1,895 um for chain 6, after
  `u_rx_front.class_error_q[25]`), and the link of chain 4 carries the worst
  hold path, +0.086 ns at the fast corner in 1.3 (+0.090 ns before the held
  reset, +0.099 ns in 1.1; the router of the 1.2 ECO moved part of the
  counter's clock branch net, which now arrives up to 30 ps later). Stitching them
  again would reroute scan nets across the block.
- The 1,727 unused spares of 1.3 are tested by nothing until a change uses them.
  The diode step of the metal-only procedure ran only on a forced violation
  in the 1.2 rehearsal, since neither the rehearsal's 300 um route nor the
  544 um route of 1.3 needed a diode. The change's own before-and-after
  timing uses the layout tool's extraction.
- Release 1.3 put the loss register into chain 6, the only chain short of
  565 flops, which added 299 um of scan wire there.
- The sign-off `rtl` check rests on 20,000 random cycles for 39 of 13,621
  compare points, and equivalence is checked in functional mode with scan held
  off. Scan shift rests on the flush simulation.
- Four mutants survive, the same four as in 1.0. No port sequence shows
  them, and the arguments are in `runs/06_closure.rst`.
- The RX_COUNT wrap is tested only on the RTL by a testbench of its own, so
  sign-off's mutants and coverage do not see it. After RX_EN is set in traffic
  the bench allows a small offset in the count until the next read after
  RX_EN is cleared.
- Global-route headroom is about 5% of capacity, first used up in the north
  band and the receive column, about the same after each ECO and in 2.0.
- The hand-off views' check compares port groups, not every port, and leaves
  out the resets and the typical corner.
- In 2.0 the worst hold is +0.030 ns, at the fast corner in shift mode from
  `scan_in[4]` to the scan input of `u_branch_metric.square_symbol_q[1]`;
  the flow's own extraction had read +0.101 ns there, so the repair's 0.1 ns
  margin did not carry over. It meets sign-off's limit of 0 and was left.
- The layout tool warned that switching neighbours could move two upper nets
  of the 2.0 symbol reset tree by up to 0.66 of the supply. The glitch check
  on sign-off's extraction gives them 12.3% and 0.0%, but two tie nets of
  spare flops' reset pins in 2.0 peak at 20.8% against the bar of 20%
  (`make glitch-g150`); double spacing on them in 2.0's island route would
  mend it, a change of its own.
- In 3.0 the port registers of `sym_clk` spread 0.204 ns from their mean at
  the slow corner against the clock report's 0.150 ns: the tree reaches the
  receive input registers early and the transmit input registers late across
  the narrower die, and moving registers between leaves after routing left
  0.206 ns. Sign-off's own port skew check passes. A trial of delay leaves
  for the early receive input registers (14 buffers, run 30) brought them to
  0.079 ns from the mean at the tree, but the island stage then found room
  for 14 of 23 receive islands and failed on cells outside their region; it
  was not kept and waits for more room in the receive column.
- In 3.0 four of the 19 receive islands found no room in the column (76.8%
  full after routing), so cells of the receive, north and south regions lie
  up to 206.8, 161.3 and 157.3 um from an island, beyond 150 um.
- In 3.0 the route stage's global route ends 3 tracks over the adjusted
  capacity at the stack's corners, where the plan asks for none; the
  compact allows up to 8 on edges with free tracks, and detailed routing ends
  without violations. The compact's global router holds back 0.40 of Metal2
  and Metal3 for the detailed router, where 1.0 holds back 0.65 and 0.5.
- The glitch check's peaks come from a closed form on sign-off's couplings,
  with all aggressors switching together; the layout tool has no glitch
  analysis of its own. Tie cells have no timing, so their holding resistance
  is taken from the smallest inverter.
- The island stage with `ISLANDS_MAY_MISS` can still leave an island's cells
  outside their region when the receive column is full (DPL-0033 on the trial
  above) and then stops; layout M's island stage did not meet it.
- 2.0 has 71 spare islands where 1.2 has 67; the plan and the coverage rule
  are the same, and one north island needed a window of 300 x 120 um. The
  SRAM clock pins (0.325 ns at the slow corner) and the clock-tree cell inputs
  are reported by the clock report and not held to the 0.15 ns of the
  register clock pins.
- The route stage now starts detailed routing with up to 4 tracks over the
  adjusted capacity where every such edge keeps free tracks; the 2.0 layout
  did not need it. The power by unit of 2.0 against 1.3 is the project's own
  estimate with placement wires.
- The bench run `reset_window` watches only the ports. It sees an early
  release of the symbol domain inside a reset only when the release lasts
  about eight `sym_clk` edges, long enough for a taken word to reach
  `tx_sym_valid`; a white-box count on the reset controller before the change
  found 175 early releases of 1 to 9 edges in its 520 sequences at 7.518 ns,
  of which 23 reached the ports, and at 9.0 ns or more the old controller
  passes it. `reg_ack` cannot show an access on the symbol side, and the
  receive outputs are only checked to stay low.
- Sign-off's crossing check takes the held reset's flag as a listed crossing
  of `sym_rst_n` (scheme other) on its reason and does not prove it; the
  bench sweeps the pin's edges over both clocks instead.
- The held reset's flag in 2.0 and 3.0 takes its clock from an island buffer
  on the branch of the synchronizer's leaf, which already drives the kit's
  limit of 8 sinks; the flag is not on the leaf of the synchronizer it works
  with.
- The mutant count rests on sign-off proving one draw equivalent within its
  time limit; on a loaded machine it showed 27 of 30 once, still above the
  limit of 26. The noise run now gives the same 8 decoding differences at
  every period, from one fixed set of draws. The 1.0 to 1.2 benches were not
  run at 6.666 ns, and the RX_COUNT wrap bench still assumes a 20 ns
  `ctl_clk`, which holds at 7.518 ns, the only period it runs at.

## Releases

| release | what | `sym_clk` | layout commit | sign-off | record | build target | sign-off configuration |
|---|---|---|---|---|---|---|---|
| 1.0 | the codec | 7.518 ns (133 MHz) | ca66162 | SIGNOFF PASS with `--release`, clean checkout (run 10); again on the rebuilt base in runs 13, 16, 24, 27, 30 and 32 | `runs/07_release.rst` | `make gds`, `make release-1.0`, `make handoff HANDOFF_RELEASE=1.0` | `signoff/thp_codec.toml` |
| 1.1 | RX_COUNT at 0x08, ID version 0x02, as an ECO on 1.0 | 7.518 ns | cd6fee2 (layout of a091511) | SIGNOFF PASS with `--release`, clean checkout (run 14); again on the rebuilt layout in runs 16, 24, 27, 30 and 32 | `runs/08_eco_rx_count.rst` | `make eco`, `make release-1.1`, `make handoff HANDOFF_RELEASE=1.1` | `signoff/thp_codec_rx_count.toml` |
| 1.2 | ID version 0x03 from revision ties, 67 spare islands, as an ECO on 1.1; the base masks for tapeout | 7.518 ns | 2676f66 | SIGNOFF PASS with `--release`, clean checkout (run 17); again on the rebuilt layout in runs 19, 24, 27, 30 and 32 | `runs/09_spares.rst` | `make spares`, `make release-1.2`, `make handoff HANDOFF_RELEASE=1.2` | `signoff/thp_codec_spares.toml` |
| 1.3 | RX_LOST at STATUS bit 4, ID version 0x04 and the held symbol reset, as metal-only changes of 1.2 (eight masks, Via1 to Metal5) | 7.518 ns | fb44454 (loss flag alone: 9fc72de) | SIGNOFF PASS with `--record` (run 31) and from a clean checkout of 2576bbc (run 32); with `--release` on the build of run 32, 31 checks passed, lock and record included; the loss flag alone: SIGNOFF PASS with `--release` (run 20) and in runs 24, 27 and 30 | `runs/14_reset_assert.rst`, `runs/10_rx_lost.rst` | `make rx-lost`, `make release`, `make handoff` | `signoff/thp_codec_rx_lost.toml` |
| 2.0 | the 150 MHz grade of 1.3: same RTL, ID and pins, laid out afresh, new base masks; the held reset as a metal-only change on its layout | 6.666 ns (150 MHz) | fb44454 (base layout: 2b3e99a) | SIGNOFF PASS with `--record` (run 31) and from a clean checkout of 2576bbc (run 32); with `--release` on the build of run 32, 31 checks passed, lock and record included; the base layout: SIGNOFF PASS in runs 27 and 30, with `--release` in run 26 | `runs/14_reset_assert.rst`, `runs/12_g150.rst` | `make g150`, `make release-2.0`, `make handoff HANDOFF_RELEASE=2.0` | `signoff/thp_codec_g150.toml` |
| 3.0 | 1.3 at 133 MHz in the cost-reduced chip's 1,344.00 x 997.92 um slot: same RTL and ID, pins in 1.3's order, laid out afresh, new masks; the held reset as a metal-only change on its layout | 7.518 ns | fb44454 (base layout: 264c76b) | SIGNOFF PASS with `--record` (run 31) and from a clean checkout of 2576bbc (run 32); with `--release` on the build of run 32, 31 checks passed, lock and record included; the base layout: SIGNOFF PASS with `--release` in runs 29 and 30 | `runs/14_reset_assert.rst`, `runs/13_compact.rst` | `make compact`, `make release-3.0`, `make handoff HANDOFF_RELEASE=3.0` | `signoff/thp_codec_compact.toml` |

The views of each release are the GDS, the abstract LEF with pin antennas,
the final netlist, Liberty for func and shift at slow and fast, slow and fast
SPEF, and one SDC per mode. Those of 1.2, 1.3 and 2.0 contain the spare
cells, those of 1.3 come with the list of masks that change from 1.2, and
those of 2.0 and 3.0 with their mask lists against 1.3 (every mask new) and
the check that their LEF pins are those of 1.3 (for 3.0 across the two
outlines: same edges and order, west and east pins at the same heights).

## Using the repository

The tools this project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and its
timer `sta`, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`. The
test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the sources (lock, design, testbench, mutants,
coverage) for release 1.0 and for the 1.3 copy, the RTL identity check and
sign-off's testbench at 6.666 ns on the 2.0 copy, the RX_COUNT wrap test on
the 1.1 copy, the flow through placement with its
floorplan and scan check, the equivalence proof of the placed netlist against
the RTL, and the early sign-off of the constraints on the placed design. The
source checks of the 1.1 and 1.2 copies are left to `make signoff`, which runs
them on every release, so that CI stays within 20 minutes. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with timing and checks |
| `make gds` | clock trees, repair, routing, fill and the merged GDS of release 1.0 |
| `make eco` | release 1.1: the patched copy, its synthesis, and the ECO on the routed 1.0 database to its GDS (`build/eco`) |
| `make spares` | release 1.2: the copy with both patches, its synthesis, and the ECO on the routed 1.1 database to its GDS (`build/spares`) |
| `make rx-lost` | release 1.3: the copy with all three patches, its synthesis, and the metal-only change on the routed 1.2 database to its GDS, with its report (`build/rx_lost`) |
| `make g150` | release 2.0: the copy with the three patches and `grade/g150.patch`, synthesis at 6.666 ns and the 1.0 flow with the grade's settings, the headroom after the tree, routing, the revision pairs and spare islands, their route, the final database and the GDS (`build/g150`) |
| `make signoff` | the 1.0 flow and its full sign-off run (`signoff-1.0`), then each later release and its sign-off (`eco-signoff`, `spares-signoff`, `rx-lost-signoff`, `g150-signoff`), each followed by the scan flush, the reset check, the clock report and the routing headroom report, for 1.2, 1.3 and 2.0 the spare report, and for 2.0 the setup by path group and the reset tree report; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all five |
| `make release-2.0`, `make release`, `make release-1.2`, `make release-1.1`, `make release-1.0` | the sign-off release bars of 2.0, 1.3 or an earlier release on the same build |
| `make handoff` | the views of release 1.3, their checks against sign-off, and the list of masks that change from 1.2 (`HANDOFF_RELEASE=1.2`, `1.1` or `1.0` for the earlier ones; `2.0` for the grade, with its mask list against 1.3 and the LEF pin check) |
| `make g150-rtl-check`, `make g150-rtl-check-bad` | the grade's RTL files against the 1.3 copy, byte for byte; a copy with one changed file, which must fail |
| `make g150-groups`, `make g150-reset-trees`, `make g150-power` | setup by path group and the reset trees of 2.0 with sign-off's extraction; power by unit (own estimate) |
| `make g150-rehearsal`, `make g150-spare-report` | a metal-only change rehearsed on a copy of the 2.0 layout; the spare report of 2.0 |
| `make g150-lef-check`, `make g150-lef-check-bad`, `make g150-mask-list-bad`, `make g150-reset-trees-bad` | the 2.0 LEF pins against 1.3's, and a moved pin, which must fail; the new-layout mask list on a metal-only pair, which must fail; the reset tree report on 1.3, which must fail |
| `make mask-list`, `make mask-list-bad` | the masks that change from the 1.2 to the 1.3 GDS, layer by layer; the same for 1.1 against 1.2, which must fail on base layers |
| `make spare-report`, `make spare-report-bad` | the spare islands of a layout (`SPARE_USED` names the spares a change used): coverage, ties, stock, clock leaves, route usage; four bad copies, each of which must fail |
| `make metal-rehearsal`, `make metal-cut-bad` | a metal-only change rehearsed on a scratch copy of the 1.2 layout, with sign-off's frozen, routing and antenna checks; an unlisted cut, which must stop the change |
| `make eco-source-checks`, `make spares-source-checks`, `make rx-lost-source-checks`, `make rx-count-wrap` | the sign-off checks of the sources of 1.1, 1.2 and 1.3; the RX_COUNT wrap test |
| `make clock-report` | insertion delay and skew of each clock, the port-register skew against 2% of the period, the clock slew at register clock pins, and each SRAM's clock lead and input hold, at both corners and modes; `make clock-report-bad`, `clock-report-port-bad` and `clock-report-slew-bad` must fail |
| `make route-margin` | global-route headroom and layer usage by region after the tree (of 1.0; `FLOW_BUILD=build/eco MARGIN_STAGE=eco_place` for 1.1, `FLOW_BUILD=build/spares` for 1.2, `FLOW_BUILD=build/rx_lost MARGIN_STAGE=final` for 1.3) |
| `make floorplan-picture` | the picture above (`FLOW_BUILD=build/rx_lost`, which rings the used spares; `build/spares` for 1.2, `build/eco` for 1.1, the default for 1.0) |
| `make sim`, `make unit` | testbench runs and the precoder unit test in the simulator |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain and four-state reset check on netlists |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make bench-period BENCH_PERIOD=6.666` | sign-off's bench on the 1.3 copy with `sym_clk` at the given period (`BENCH_CHECKS=bench,mutants,coverage` for more) |
| `make g150-trial` | the 1.3 sources synthesized and laid out at 6.666 ns with the 1.0 outline through the tree, global-route headroom, setup by path group, the frozen check of pins and outline (`build/g150_trial`) |
| `make g150-trial-free`, `make g150-control` | the trial placed without the given outline, whose frozen check must fail; the 7.518 ns netlist laid out at 6.666 ns |
| `make power-estimate` | the project's own power estimate of a checkpoint on the workload (`POWER_CHECKPOINT`, `POWER_PERIOD`, `POWER_SOURCES`) |
| `make g150-outline` | `flow/outline_1.0.tcl` written again from the 1.0 final DEF |

`build/` holds everything that is built. The documents are in `doc/`: the
specification, the interface description, the design review findings and the
integration notes for the chip team. `runs/` keeps the table of runs and a
record of each run that decided something.
