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

![thp_codec floorplan: cells coloured by unit, SRAM stack in grey, pins in black](doc/thp_codec_floorplan.png)

The picture shows the routed block (1,496.64 x 997.92 um) with its cells
coloured by unit: transmit path and precoder (red, north band), receive front
end and branch metrics (orange) and add-compare-select (purple) in the receive
column, survivor write and capture registers (green) in the channels of the
SRAM stack (grey), traceback and payload output (cyan) in the west strip, LMS
updater (olive) and register port (blue) in the south region. It is drawn by
`make floorplan-picture` (`scripts/unit_picture.py`).

Release 1.0 is signed off: the whole sign-off command gave SIGNOFF PASS on the
layout of commit ca66162 from a clean checkout, also with `--release`, and the
hand-off views were built and checked (runs 09 and 10 in `runs/`). Nothing is
pending.

## Targets and results

Figures are from the sign-off run of commit ca66162 from a clean checkout
(run 09, `runs/06_closure.rst`), unless the row says otherwise.

| target | limit | measured | commit, run | status |
|---|---|---|---|---|
| symbol clock, setup at 1.08 V 125 C with 5% OCV | 7.518 ns, 0.23 ns uncertainty | +0.251 ns slack (func), +1.334 ns (shift) | ca66162, run 09 | closed |
| control clock | 20 ns, 0.6 ns uncertainty | met in both modes | ca66162, run 09 | closed |
| hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.303 ns slow, +0.101 ns fast | ca66162, run 09 | closed |
| scan shift mode | 25 MHz, 9 ns port budget | setup +4.835 ns fast, +1.334 ns slow; flush of all 8 chains passes (`make scan-shift`, final netlist) | ca66162, run 09 | closed |
| west ports | 3.8 ns in and out | budgets held (sdc, clocks, slack) | ca66162, run 09 | closed |
| east ports | 3.0 ns in and out | budgets held | ca66162, run 09 | closed |
| register port | 9 ns in and out | budgets held | ca66162, run 09 | closed |
| port register skew | 2% of the period or 300 ps | 0.066 ns | ca66162, run 09 | closed |
| transmit latency | at most 5 cycles | 3, on the RTL and on the final netlist (gate-level workload runs of sign-off, four starts) | ca66162, run 09 | closed |
| receive latency | at most 268 cycles | 265, on the RTL and on the final netlist (gate-level workload runs of sign-off, four starts) | ca66162, run 09 | closed |
| payload throughput at 256-QAM | 931 Mb/s each way | 931.1 Mb/s each way | ca66162, run 09 | closed |
| fanout of symbol-clock data nets | at most 20 | electrical check clean | ca66162, run 09 | closed |
| outline (goal in the locked limits) | die 1,493,500 to 1,493,550 um2 | 1,496.64 x 997.92 um = 1,493,527 um2, 54.0% starting utilization, 58.3% final | ca66162, run 09 | closed, frozen |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check clean | ca66162, run 09 | closed |
| static IR drop | 3% per rail | 0.33% (3.93 mV), fed at the TopMetal2 crossings | ca66162, run 09 | closed |
| power on the workload | recorded | 71.7 mW at the typical corner (testbench workload) | ca66162, run 09 | recorded |
| cells | about 31,000, ceiling 62,000 | 32,245 synthesized (31,285 logic), 37,926 placed | ca66162, run 09 | closed |
| tap count | 4 to 8 from trial synthesis | 5 | 69d4d17, run 01 | closed |
| DRC and LVS | no marker | 0 markers, LVS clean (SRAMs as black boxes) | ca66162, run 09 | closed |
| coverage | 90% of lines and branches | 100% and 100% | ca66162, run 09 | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | ca66162, run 09 | closed |
| equivalence, netlist to RTL | proved | placed and final netlists proved; sign-off `rtl` rests on random cycles for 139 of 13,519 points | ca66162, run 09 | closed, see below |
| four-state reset | no control output unknown after reset | passes on synthesized and final netlists (`make reset-xcheck`) | ca66162, run 09 | closed |
| SRAM input hold (finding R10) | 0.1 ns margin at both corners | 0.121 ns worst (fast corner), `make clock-report` | ca66162, run 09 | closed |
| hand-off views | agree with sign-off's port timing | within 15 ps at every port group, mode and corner; the check allows 20 ps (`make handoff`) | ca66162, run 10 | closed |

What is closed: every target above. What stays open, with its reason in the
run records:

- The sign-off `rtl` check rests on 20,000 random cycles for 139 of 13,519
  compare points, and equivalence is checked in functional mode with scan
  held off. Scan shift rests on the flush simulation.
- Four mutants survive. No port sequence shows them, and the arguments are in
  `runs/06_closure.rst`. The mutant check's proof time limit can flip one
  verdict between runs without moving the figures.
- Global-route headroom is about 5% of capacity, first used up in the
  receive column (vertical) and the north band.
- The hand-off views agree with sign-off's port timing within 15 ps. Their
  check compares port groups, not every port, and leaves out the resets and
  the typical corner.

## Releases

| release | layout commit | sign-off | record | views |
|---|---|---|---|---|
| 1.0 | ca66162 | SIGNOFF PASS with `--release`, clean checkout | `runs/07_release.rst` | GDS, abstract LEF with pin antennas, final netlist, Liberty for func and shift at slow and fast, slow and fast SPEF, one SDC per mode (`make handoff`) |

## Using the repository

The tools this project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and its
timer `sta`, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`. The
test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the sources (lock, design, testbench, mutants,
coverage), the flow through placement with its floorplan and scan check, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off of the constraints on the placed design. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with timing and checks |
| `make gds` | clock trees, repair, routing, fill and the merged GDS |
| `make signoff` | the whole flow, the full sign-off run, then the scan flush, the reset check, the clock report and the routing headroom report; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off release bars on the same build |
| `make handoff` | the views for the chip from the signed-off layout, and their checks against sign-off |
| `make clock-report` | insertion delay and skew of each clock, and each SRAM's clock lead and input hold, at both corners and modes |
| `make route-margin` | global-route headroom and layer usage by region after the tree |
| `make floorplan-picture` | the picture above |
| `make sim`, `make unit` | testbench runs and the precoder unit test in the simulator |
| `make scan-shift`, `make reset-xcheck` | scan flush through every chain and four-state reset check on netlists |
| `make equiv` | equivalence of the placed netlist with the RTL |

`build/` holds everything that is built. The documents are in `doc/`: the
specification, the interface description, the design review findings and the
integration notes for the chip team. `runs/` keeps the table of runs and a
record of each run that decided something.
