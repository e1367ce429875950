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

![thp_codec layout](doc/thp_codec_layout.png)

The whole sign-off command gave SIGNOFF PASS on the routed layout of commit
13e3459 (run 05 in `runs/`), and the project's own scan flush and reset check
of the final netlist passed. The RTL and the outline are frozen: die
1,496.64 x 997.92 um (1,493,527 um2), core 1,476.48 x 975.24 um
(1,439,902 um2), from 54% starting utilization at 1.5:1. After the freeze an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from the sign-off run of commit 13e3459 (run 05) unless the row
says otherwise.

| target | limit | measured | status |
|---|---|---|---|
| symbol clock, setup at 1.08 V 125 C with 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.107 ns slack (func), +0.109 ns (shift) | closed |
| control clock | 20 ns, 0.6 ns uncertainty | met in both modes | closed |
| hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.302 ns slow, +0.097 ns fast | closed |
| scan shift mode | 25 MHz, 9 ns port budget | setup +4.51 ns fast, +0.109 ns slow; flush of all 8 chains passes (`make scan-shift`, final netlist) | closed |
| west ports | 3.8 ns in and out | budgets held (sdc, clocks, slack) | closed |
| east ports | 3.0 ns in and out | budgets held | closed |
| register port | 9 ns in and out | budgets held | closed |
| port register skew | 2% of the period or 300 ps | 0.131 ns | closed |
| transmit latency | at most 5 cycles | 3 (RTL bench; netlist runs match the model) | closed |
| receive latency | at most 268 cycles | 265 (RTL bench; netlist runs match the model) | closed |
| payload throughput at 256-QAM | 931 Mb/s each way | 931.1 Mb/s each way | closed |
| fanout of symbol-clock data nets | at most 20 | electrical check clean | closed |
| outline | 1.5:1, 54% starting utilization | 1,496.64 x 997.92 um, 54.0% start, 57.9% final | closed, frozen |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check clean | closed |
| static IR drop | 3% per rail | 0.33% (3.99 mV), fed at the TopMetal2 crossings | closed |
| cells | about 31,000, ceiling 62,000 | 32,245 synthesized (31,285 logic), 37,635 placed | closed |
| tap count | 4 to 8 from trial synthesis | 5 (run 01) | closed |
| DRC and LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | closed |
| coverage | 90% of lines and branches | 100% and 100% | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | closed |
| equivalence, netlist to RTL | proved | placed and final netlists proved; sign-off `rtl` rests on random cycles for 139 of 13,519 points | closed, see note |
| four-state reset | no control output unknown after reset | passes on synthesized and final netlists (`make reset-xcheck`) | closed |

The four mutants that survive are believed to be invisible at the ports and
are listed in `runs/05_signoff.rst`. Nothing stands in `signoff/pending`.

## Using the repository

The tools this project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD, KLayout,
Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`. The test command, which CI
runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the sources (lock, design, testbench,
mutants), the flow through placement with its floorplan and scan check, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off of the constraints on the placed design. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with timing and checks |
| `make gds` | clock trees, repair, routing, fill and the merged GDS |
| `make signoff` | the whole flow and the full sign-off run |
| `make sim`, `make unit` | testbench runs and the precoder unit test in the simulator |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain and four-state reset check on netlists |
| `make equiv` | equivalence of the placed netlist with the RTL |

`build/` holds everything that is built. The documents are in `doc/`:
the specification, the interface description, the design review findings and
the integration notes. `runs/` keeps the table of runs and a record of each
run that decided something.
