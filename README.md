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

![thp_codec floorplan of release 1.1: cells coloured by unit, ECO cells in magenta, SRAM stack in grey, pins in black](doc/thp_codec_floorplan.png)

The picture shows the routed block of release 1.1 (1,496.64 x 997.92 um) with
its cells coloured by unit: transmit path and precoder (red, north band),
receive front end and branch metrics (orange) and add-compare-select (purple)
in the receive column, survivor write and capture registers (green) in the
channels of the SRAM stack (grey), traceback and payload output (cyan) in the
west strip, LMS updater (olive) and register port (blue) in the south region.
The cells that the 1.1 ECO added are magenta, beside the register file. It is
drawn by `make floorplan-picture FLOW_BUILD=build/eco`
(`scripts/unit_picture.py`).

Release 1.1 adds the receive symbol count RX_COUNT (address 0x08) and ID
version 0x02. It is built as an ECO on the routed layout of release 1.0: the
1.0 RTL, testbench, constraints and flow are unchanged, the change is the patch
`eco/rx_count.patch`, and `make eco` applies it to a copy, synthesizes it and
copies the new logic into the 1.0 database. Both releases are signed off: from
a clean checkout, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for
1.0 on the rebuilt base and for 1.1 with its frozen check against that base
(run 13), `make release` on the same build at commit cd6fee2 gave SIGNOFF PASS with
`--release` for 1.1 (run 14), and the views of both releases were built and
checked. Nothing is pending.

## Targets and results

Figures are those of release 1.1 from the sign-off run of commit a091511 from a
clean checkout (run 13, `runs/08_eco_rx_count.rst`), unless the row says
otherwise. Release 1.0's own figures are in `runs/06_closure.rst`.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| symbol clock, setup at 1.08 V 125 C with 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.251 ns slack (func), +1.240 ns (shift) | a091511, run 13 | closed |
| control clock | 20 ns, 0.6 ns uncertainty | met in both modes | a091511, run 13 | closed |
| hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.240 ns slow, +0.099 ns fast | a091511, run 13 | closed |
| scan shift mode | 25 MHz, 9 ns port budget | setup +4.822 ns fast, +1.240 ns slow; flush of all 8 chains passes (`make scan-shift`, final netlist) | a091511, run 13 | closed |
| west, east and register ports | 3.8, 3.0 and 9 ns in and out | budgets held (sdc, clocks, slack) | a091511, run 13 | closed |
| port register skew | 2% of the period or 300 ps | 0.073 ns | a091511, run 13 | closed |
| transmit latency | at most 5 cycles | 3, on the RTL and on the final netlist (gate-level workload runs of sign-off) | a091511, run 13 | closed |
| receive latency | at most 268 cycles | 265, on the RTL and on the final netlist | a091511, run 13 | closed |
| payload throughput at 256-QAM | 931 Mb/s each way | 931.1 Mb/s each way | a091511, run 13 | closed |
| fanout of data nets | at most 20, 8 for the kit's cells | electrical check clean | a091511, run 13 | closed |
| outline (goal in the locked limits) | die 1,493,500 to 1,493,550 um2 | 1,496.64 x 997.92 um = 1,493,527 um2, unchanged from 1.0 | a091511, run 13 | closed, frozen |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check clean | a091511, run 13 | closed |
| static IR drop | 3% per rail | 0.33% (3.93 mV), fed at the TopMetal2 crossings | a091511, run 13 | closed |
| power on the workload | recorded | 71.9 mW at the typical corner (testbench workload) | a091511, run 13 | recorded |
| cells | about 31,000, ceiling 62,000 | 32,392 synthesized (patched RTL), 38,115 placed | a091511, run 13 | closed |
| tap count | 4 to 8 from trial synthesis | 5 | 69d4d17, run 01 | closed |
| DRC and LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | a091511, run 13 | closed |
| coverage | 90% of lines and branches | 100% and 100% | a091511, run 13 | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (two drawn in the new counter, both caught) | a091511, run 13 | closed |
| equivalence, netlist to RTL | proved | sign-off `equiv` proves the ECO's netlist against the patched RTL synthesized; sign-off `rtl` rests on random cycles for 39 of 13,615 points | a091511, run 13 | closed, see below |
| four-state reset | no control output unknown after reset | passes on the synthesized and final netlists (`make reset-xcheck`) | a091511, run 13 | closed |
| SRAM input hold (finding R10) | 0.1 ns margin at both corners | 0.121 ns worst (fast corner), `make clock-report` | a091511, run 13 | closed |
| ECO: frozen 1.0 layout | no 1.0 cell moved or removed; pins, pin order, outline, clock tree kept | frozen check passes: 0 cells moved, removed or resized; only the new cells excepted | a091511, run 13 | closed |
| ECO: cells added (goal) | at most 400 | 189 | a091511, run 13 | closed |
| ECO: nets rerouted (goal) | at most 450 | 261 | a091511, run 13 | closed |
| ECO: chain balance (finding E3) | chains within one flop | six of 565 and one of 564 (floorplan check, scan flush) | a091511, run 13 | closed |
| ECO: the new clock branch (finding E1) | fanout 8, clock slew 150 ps | four leaves of eight flops; worst slew 84 ps slow, 37 ps fast (`make clock-report`); sign-off clocks check passes | a091511, run 13 | closed |
| RX_COUNT behaviour (finding E4) | as the interface description | 12 testbench runs on the RTL and both netlists; the wrap by its own testbench (`make rx-count-wrap`, RTL only) | a091511, run 13 | closed |
| hand-off views | agree with sign-off's port timing | within 12 ps at every port group, mode and corner for 1.1 (15 ps for 1.0 in the same build); the check allows 20 ps (`make handoff`) | cd6fee2, run 14 | closed |

What is closed: every target above. What stays open, with its reason in the
run records:

- The sign-off `rtl` check rests on 20,000 random cycles for 39 of 13,615
  compare points in run 13 (the share moves between runs: release 1.0's run
  09 had 139), and equivalence is checked in functional mode with scan held
  off. Scan shift rests on the flush simulation.
- Four mutants survive, the same four as in 1.0. No port sequence shows
  them, and the arguments are in `runs/06_closure.rst`.
- The RX_COUNT wrap is tested only on the RTL by a testbench of its own, so
  sign-off's mutants and coverage do not see it; the testbench runs count to
  about 4,000, so a fault in bits 12 to 31 shows only in the wrap test. After
  RX_EN is set in traffic the bench allows a small offset in the count until
  the next read after RX_EN is cleared.
- Global-route headroom is about 5% of capacity, first used up in the north
  band and the receive column, and about the same after the ECO.
- The hand-off views' check compares port groups, not every port, and leaves
  out the resets and the typical corner.

## Releases

| release | what | layout commit | sign-off | record | built by |
|---|---|---|---|---|---|
| 1.0 | the codec | ca66162 | SIGNOFF PASS with `--release`, clean checkout (run 10); again on the rebuilt base in run 13 | `runs/07_release.rst` | `make gds`, `make release-1.0`, `make handoff HANDOFF_RELEASE=1.0` |
| 1.1 | RX_COUNT at 0x08, ID version 0x02, as an ECO on 1.0 | cd6fee2 (layout of a091511) | SIGNOFF PASS with `--release`, clean checkout (run 14) | `runs/08_eco_rx_count.rst` | `make eco`, `make release`, `make handoff` |

The views of each release are the GDS, the abstract LEF with pin antennas,
the final netlist, Liberty for func and shift at slow and fast, slow and fast
SPEF, and one SDC per mode.

## Using the repository

The tools this project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and its
timer `sta`, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`. The
test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the sources (lock, design, testbench, mutants,
coverage) for release 1.0, the design and testbench checks of the 1.1 copy
with the RX_COUNT wrap test, the design, testbench, mutant and coverage checks
of the 1.2 copy, the flow through placement with its floorplan and scan check,
the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the constraints on the placed design. The mutants and coverage of
the counter run on the 1.2 copy only, which holds the same logic, so that CI
stays within 20 minutes; `make signoff` runs them on all three. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with timing and checks |
| `make gds` | clock trees, repair, routing, fill and the merged GDS of release 1.0 |
| `make eco` | release 1.1: the patched copy, its synthesis, and the ECO on the routed 1.0 database to its GDS (`build/eco`) |
| `make spares` | release 1.2: the copy with both patches, its synthesis, and the ECO on the routed 1.1 database to its GDS (`build/spares`) |
| `make signoff` | the 1.0 flow and its full sign-off run (`signoff-1.0`), then each ECO and its sign-off (`eco-signoff`, `spares-signoff`), each followed by the scan flush, the reset check, the clock report and the routing headroom report, and for 1.2 the spare report; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all three |
| `make release`, `make release-1.1`, `make release-1.0` | the sign-off release bars of 1.2, 1.1 or 1.0 on the same build |
| `make handoff` | the views of release 1.2 and their checks against sign-off (`HANDOFF_RELEASE=1.1` or `1.0` for the earlier ones) |
| `make spare-report`, `make spare-report-bad` | the spare islands of the 1.2 layout: coverage, ties, clock leaves, route usage; the same on a copy without the south islands, which must fail |
| `make metal-rehearsal` | a metal-only change rehearsed on a scratch copy of the 1.2 layout, with sign-off's frozen, routing and antenna checks |
| `make eco-source-checks`, `make spares-source-checks`, `make rx-count-wrap` | the 1.1 and 1.2 sign-off checks of the sources; the RX_COUNT wrap test |
| `make clock-report` | insertion delay and skew of each clock, and each SRAM's clock lead and input hold, at both corners and modes |
| `make route-margin` | global-route headroom and layer usage by region after the tree (of 1.0; `FLOW_BUILD=build/eco MARGIN_STAGE=eco_place` for 1.1, `FLOW_BUILD=build/spares` for 1.2) |
| `make floorplan-picture` | the picture above (`FLOW_BUILD=build/spares`; `build/eco` for 1.1, the default for 1.0) |
| `make sim`, `make unit` | testbench runs and the precoder unit test in the simulator |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain and four-state reset check on netlists |
| `make equiv` | equivalence of the placed netlist with the RTL |

`build/` holds everything that is built. The documents are in `doc/`: the
specification, the interface description, the design review findings and the
integration notes for the chip team. `runs/` keeps the table of runs and a
record of each run that decided something.
