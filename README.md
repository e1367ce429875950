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

![thp_codec floorplan of release 1.2: cells coloured by unit, spare islands in black, ECO cells in magenta, SRAM stack in grey, pins in black](doc/thp_codec_floorplan.png)

The picture shows the routed block of release 1.2 (1,496.64 x 997.92 um) with
its cells coloured by unit: transmit path and precoder (red, north band),
receive front end and branch metrics (orange) and add-compare-select (purple)
in the receive column, survivor write and capture registers (green) in the
channels of the SRAM stack (grey), traceback and payload output (cyan) in the
west strip, LMS updater (olive) and register port (blue) in the south region.
The cells that the 1.1 and 1.2 ECOs added beside the register file are
magenta, and the 67 spare islands are the black clusters spread over every
region. It is drawn by `make floorplan-picture FLOW_BUILD=build/spares`
(`scripts/unit_picture.py`).

Release 1.1 added the receive symbol count RX_COUNT (address 0x08). Release
1.2, the layout for tapeout, takes the ID version field from tie cells
(0x54480305) and adds islands of spare cells, so that a later fix can be made
on the metal masks alone. Both are built as ECOs, 1.1 on the routed layout of
1.0 and 1.2 on that of 1.1: the 1.0 RTL, testbench, constraints and flow are
unchanged, the changes are the patches `eco/rx_count.patch` and
`eco/revision.patch`, and `make eco` and `make spares` apply them to copies,
synthesize them and edit the routed databases. From a clean checkout, `make
signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for all three releases (run
16), `make release` on the same build gave SIGNOFF PASS with `--release` for
1.2 (run 17), and the 1.2 views were built and checked. Nothing is pending.

## Targets and results

Figures are those of release 1.2 from the sign-off run from a clean checkout
(run 16, `runs/09_spares.rst`: a fresh clone of ee6a0be, brought to 2676f66
before its 1.2 stage, which changed only the 1.2 ECO script), unless the row
says otherwise. Those of 1.1 are in `runs/08_eco_rx_count.rst` and those of 1.0 in
`runs/06_closure.rst`.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| symbol clock, setup at 1.08 V 125 C with 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.253 ns slack (func), +1.209 ns (shift) | 2676f66, run 16 | closed |
| control clock | 20 ns, 0.6 ns uncertainty | met in both modes | 2676f66, run 16 | closed |
| hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.212 ns slow, +0.090 ns fast | 2676f66, run 16 | closed |
| scan shift mode | 25 MHz, 9 ns port budget | setup +4.820 ns fast, +1.209 ns slow; flush of all 8 chains passes (`make scan-shift`, final netlist, 134 spare flops left out) | 2676f66, run 16 | closed |
| west, east and register ports | 3.8, 3.0 and 9 ns in and out | budgets held (sdc, clocks, slack) | 2676f66, run 16 | closed |
| port register skew | 2% of the period or 300 ps | 0.073 ns | 2676f66, run 16 | closed |
| transmit latency | at most 5 cycles | 3, on the RTL and on the final netlist (gate-level workload runs of sign-off) | 2676f66, run 16 | closed |
| receive latency | at most 268 cycles | 265, on the RTL and on the final netlist | 2676f66, run 16 | closed |
| payload throughput at 256-QAM | 931 Mb/s each way | 931.1 Mb/s each way | 2676f66, run 16 | closed |
| fanout of data nets | at most 20, 8 for the kit's cells | electrical check clean (worst 8) | 2676f66, run 16 | closed |
| outline (goal in the locked limits) | die 1,493,500 to 1,493,550 um2 | 1,496.64 x 997.92 um = 1,493,527 um2, unchanged from 1.0 | 2676f66, run 16 | closed, frozen |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check clean | 2676f66, run 16 | closed |
| static IR drop | 3% per rail | 0.33% (3.93 mV), fed at the TopMetal2 crossings | 2676f66, run 16 | closed |
| power on the workload | recorded | 71.9 mW at the typical corner (testbench workload); the spares leak 349 nW | 2676f66, run 16 | recorded |
| cells | about 31,000, ceiling 62,000 | 32,363 synthesized (both patches), 39,880 placed | 2676f66, run 16 | closed |
| tap count | 4 to 8 from trial synthesis | 5 | 69d4d17, run 01 | closed |
| DRC and LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | 2676f66, run 16 | closed |
| coverage | 90% of lines and branches | 100% and 100% | 2676f66, run 16 | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 2676f66, run 16 | closed |
| equivalence, netlist to RTL | proved | sign-off `equiv` proves the ECO's netlist against the RTL with both patches synthesized; sign-off `rtl` rests on random cycles for 39 of 13,615 points | 2676f66, run 16 | closed, see below |
| four-state reset | no control output unknown after reset | passes on the synthesized and final netlists (`make reset-xcheck`) | 2676f66, run 16 | closed |
| SRAM input hold (finding R10) | 0.1 ns margin at both corners | 0.121 ns worst (fast corner), `make clock-report` | 2676f66, run 16 | closed |
| ECO: frozen 1.1 layout | no 1.1 cell moved; pins, pin order, outline, clock tree kept | frozen check passes: 0 cells moved or resized; the two removed version cells and the spare flops (new sinks to the check) excepted (finding G6) | 2676f66, run 16 | closed |
| ECO: cells added (goal) | at most 2,000 | 1,625 by sign-off's count (1,767 with the unconnected diodes and ties) | 2676f66, run 16 | closed |
| ECO: nets rerouted (goal) | at most 1,000 | 794 | 2676f66, run 16 | closed |
| ID version from revision ties (finding G5) | ID 0x54480305, read-data bits 15..8 repaired | read on the RTL and the final netlist (sign-off bench and gate simulation); the read-data endpoints +1.208 ns setup and +0.326 ns hold before and after the repair round | 2676f66, run 16 | closed |
| spare coverage (finding G3) | every cell within 150 um of an island of its own region | worst 144.4 um (receive), 67 islands (`make spare-report`); fails with the south islands removed | 2676f66, run 16 | closed |
| spare ties and outputs | inputs tied, at most 8 loads a tie, outputs open, dont_touch | spare report passes on 1,742 spare and tie cells | 2676f66, run 16 | closed |
| spare flops off the chains (finding G4) | tracers leave out only tied spares | 134 left out; a plain or loaded unchained flop fails both checks | 184197a, run 15 | closed |
| metal-only rehearsal (findings G1, G2) | no cell added, no router, antenna or hold violation; frozen base layers | passes: spare flop clocked through its island's buffer (hold +0.395 ns fast), 301 um route, version bit moved; frozen, routing and antenna checks pass (`make metal-rehearsal`) | 2676f66, run 17 | closed |
| hand-off views | agree with sign-off's port timing | within 12 ps at every port group, mode and corner for 1.2; the check allows 20 ps (`make handoff`); netlist and GDS contain the spares | 2676f66, run 17 | closed |

What is closed: every target above. What stays open, with its reason in the
run records:

- The scan links that release 1.1 made into the counter's flops stay as they
  are: those of chains 3 to 6 detour 1,052 to 1,895 um from the receive
  column to the south region (1,895 um for chain 6, after
  `u_rx_front.class_error_q[25]`), and the link of chain 4 carries the worst
  hold path, +0.090 ns at the fast corner (+0.099 ns in 1.1; the router of
  the 1.2 ECO moved part of the counter's clock branch net, which now arrives
  up to 30 ps later). Stitching them
  again would reroute scan nets across the block.
- The spares are tested by nothing until a change uses them. The
  rehearsal's diode step ran only on a forced violation, since its 301 um
  route needed none.
- The sign-off `rtl` check rests on 20,000 random cycles for 39 of 13,615
  compare points, and equivalence is checked in functional mode with scan held
  off. Scan shift rests on the flush simulation.
- Four mutants survive, the same four as in 1.0. No port sequence shows
  them, and the arguments are in `runs/06_closure.rst`.
- The RX_COUNT wrap is tested only on the RTL by a testbench of its own, so
  sign-off's mutants and coverage do not see it. After RX_EN is set in traffic
  the bench allows a small offset in the count until the next read after
  RX_EN is cleared.
- Global-route headroom is about 5% of capacity, first used up in the north
  band and the receive column, about the same after each ECO.
- The hand-off views' check compares port groups, not every port, and leaves
  out the resets and the typical corner.

## Releases

| release | what | layout commit | sign-off | record | built by |
|---|---|---|---|---|---|
| 1.0 | the codec | ca66162 | SIGNOFF PASS with `--release`, clean checkout (run 10); again on the rebuilt base in runs 13 and 16 | `runs/07_release.rst` | `make gds`, `make release-1.0`, `make handoff HANDOFF_RELEASE=1.0` |
| 1.1 | RX_COUNT at 0x08, ID version 0x02, as an ECO on 1.0 | cd6fee2 (layout of a091511) | SIGNOFF PASS with `--release`, clean checkout (run 14); again on the rebuilt layout in run 16 | `runs/08_eco_rx_count.rst` | `make eco`, `make release-1.1`, `make handoff HANDOFF_RELEASE=1.1` |
| 1.2 | ID version 0x03 from revision ties, 67 spare islands, as an ECO on 1.1; the layout for tapeout | 2676f66 | SIGNOFF PASS with `--release`, clean checkout (run 17) | `runs/09_spares.rst` | `make spares`, `make release`, `make handoff` |

The views of each release are the GDS, the abstract LEF with pin antennas,
the final netlist, Liberty for func and shift at slow and fast, slow and fast
SPEF, and one SDC per mode. Those of 1.2 contain the spare cells.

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
