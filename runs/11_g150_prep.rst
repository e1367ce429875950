Runs 21 to 24: preparing the 150 MHz grade
==========================================

Release 2.0 is to be a speed grade of the 1.3 codec at a ``sym_clk`` period of
6.666 ns in the same slot. Before the grade is built its testbench, model and
release patches are fixed, so this work made the bench right at any period,
let the floorplan take a given outline, made the period a setting of the
constraints, and measured the 1.3 RTL at 6.666 ns in a layout trial. No RTL
changed, and no release's layout moved.

Run 21 is the settings on the working build, run 22 the timing trial, run 23
the bench at four periods with mutants and coverage, and run 24 the sign-off
of all four releases from a clean checkout.

Settings of the constraints and the floorplan (run 21)
------------------------------------------------------

The functional constraints take the ``sym_clk`` period from
``SYM_CLK_PERIOD`` (7.518 ns by default), and both modes take the bound of the
crossings and reset inputs from ``CROSSING_BOUND`` (7.5 ns by default).
``FLOORPLAN_OUTLINE`` names a file with the die, the core and the 159 signal
pins; the floorplan then places each pin where the file gives it and fails on
a port without one. ``scripts/outline_from_def.py`` wrote
``flow/outline_1.0.tcl`` from the 1.0 final DEF, and gives the same file from
the 1.1, 1.2 and 1.3 final DEFs. The settings enter the hash of every stage,
and the outline file is an input of the floorplan.

With none of them set, on the working build at 8f778a9, every stage of 1.0
ran again (the constraints and the floorplan script changed), then the 1.1
and 1.2 ECOs and the 1.3 change. The four final DEFs kept their checksums:
9f25fd45 (1.0), 3d5d6414 (1.1), fcf5bfda (1.2) and e5aeb7e4 (1.3). A sign-off
run of the 1.0 layout with ``--only sdc,exceptions,constrained`` passed with
the same figures as before (16 exceptions, 24,898 timed endpoints, bound
7.5 ns).

The testbench at any period (run 23)
------------------------------------

With the first clock of the 1.3 copy's design description at 6.666 ns the
bench had passed 8 of its 12 runs. The causes, and what changed in
``tb/thp_codec_tb.sv`` (and in the bench hunks of the release patches, whose
RTL hunks are unchanged, so that the RTL of all three copies is identical to
before):

- ``banks`` seed 6 and ``regs+lost`` seed 4 stopped with "no ctl_clk edge in
  the wanted phase". At 20 / 6.666 ns the ``ctl_clk`` edges move by about 2 ps
  a ``sym_clk`` period, so the wanted sixteenth of the period lay beyond the
  400-cycle guard, and at 6.0 and 7.0 ns the edges only ever met 3 or 7
  phases. The bench keeps ``ctl_clk`` at 20 ns unless its edges would take
  more than 64 cycles to fall in every sixteenth of the ``sym_clk`` period,
  and otherwise takes the nearest period within 0.5% of 20 ns, in 2 ps steps,
  that does, searching first up or down by the seed. That gave 20.0 ns at
  7.518 ns, 20.098 at 6.666, 20.01 at 7.0 and 19.972 or 20.028 at 6.0.
  Sign-off's bench clock item passed at every period. The guard is unchanged.
- ``modes`` seed 2 stopped with "outcome of the write to 0x02 cannot be
  predicted". The STATUS read and MODE write meant to fall just before
  RX_ACTIVE clears started a fixed 40 cycles before the 320. At 7.518 ns the
  write ended 3 edges early, at 6.666 ns it crossed the boundary. The pair now
  starts 16 ``ctl_clk`` cycles, counted in ``sym_clk`` edges at the run's
  periods, plus 8 edges before RX_ACTIVE falls, and the check that every
  decoded word came out follows the pair instead of preceding it.
- ``noise`` seed 8 stopped with "the noise caused no decoding differences".
  The taps, words and noise all came from one random stream that the
  register transfers also draw from every ``sym_clk`` cycle, and those last a
  fixed time, so the draws moved with the period; at 7.518 ns only 3 of 2,500
  words differed. The run now restarts the stream before the taps and again
  at a fixed block phase before the noisy traffic, and gives the same 8
  differences at every period.

Other checks that depended on the period:

- The ``counts`` test learns which ``ctl_clk`` edge raises the request level
  inside the design. Near a whole ratio of the periods (6.76 and 6.84 ns) the
  edge before it also showed a fixed delay over the sampled phases, and the
  wrong edge was taken, with the old bench too. Accesses are now added in the
  narrow phase where the count of ``sym_clk`` edges in a ``ctl_clk`` period
  differs (``wait_ctl_rare`` in the 1.1 patch's bench).
- Every use of the fixed 20 ns (the reset deadline, the spacing from ``ctl_clk``
  edges, both reset sweeps and the timed reads of the 1.3 bench) takes the
  applied ``ctl_clk`` period.
- The ``sym_clk`` period is rounded to whole picoseconds in each half, as the
  simulator does, and the ``ctl_clk`` phase is odd where ``sym_clk`` rises on
  even picoseconds, so that no ``ctl_clk`` edge or drive point meets a
  ``sym_clk`` rising edge.

Fixing the noise run showed that mutant 7 (bit 0 of the register port's
``release_count`` stuck at 0) had been caught only because it moved the
random stream. It then survived. The bench gained the rule of the
specification's reset section that ``reg_ack`` never rises before the eighth
``ctl_clk`` edge after the later of the two reset releases, which the RTL
meets and the mutant breaks.

``make bench-period BENCH_PERIOD=P`` copies the 1.3 design description with
the first clock at P ns and runs sign-off's bench on it
(``eco/bench_period.mk``); it fails on any failing run, as it did at 6.666 ns
before the fix, and on a report without a requested check. Sign-off's bench
on the 1.3 copy:

========= ====== ======= ======= =========== ==============
period    runs   tx Mb/s rx Mb/s latencies   ctl_clk
========= ====== ======= ======= =========== ==============
6.0 ns    12/12  1,166.7 1,166.7 3 and 265   19.972, 20.028
6.666 ns  12/12  1,050.1 1,050.1 3 and 265   20.098
7.0 ns    12/12  1,000.0 1,000.0 3 and 265   20.010
7.518 ns  12/12  931.1   931.1   3 and 265   20.000
========= ====== ======= ======= =========== ==============

Besides these, the twelve runs were simulated directly at 87 periods from 6.0
to 7.6 ns while the fixes were made, all passing in the end; that sweep is
not a make target. Mutants of the 1.3 copy caught 28 of 30 and 18 of 20 at
6.666 ns (``BENCH_CHECKS=mutants,coverage``) and at 7.518 ns (``make
rx-lost-source-checks``), with the four survivors of 1.0, and coverage was
100% (860 of 860 lines, 275 of 275 branches). The count rests on sign-off
proving one draw equivalent within its time limit: on a loaded machine the
proof ran out once and both periods showed 27 of 30, still above the limit
of 85%. The 1.0 sources gave 11 of 11 runs, 28 of 30 and 18 of 20 and 100%,
and the 1.1 and 1.2 benches 12 of 12 at 7.518 ns. ``make ci`` runs the 1.3
bench at 6.666 ns beside the 1.3 source checks. The 1.0 to 1.2 benches were
not run at 6.666 ns, and the RX_COUNT wrap bench still assumes 20 ns, which
holds at 7.518 ns, the only period it runs at.

The timing trial at 6.666 ns (run 22)
-------------------------------------

``make g150-trial`` takes a copy of the 1.3 sources (all three patches, no
other change) into ``build/g150_trial``, synthesizes it with the functional
constraints at ``SYM_CLK_PERIOD=6.666`` and ``CROSSING_BOUND=6.666`` and runs
the 1.0 flow with ``FLOORPLAN_OUTLINE=flow/outline_1.0.tcl`` through scan
swap, global placement, stitching, detailed placement and the tree with its
repair. Uncertainty, OCV and port budgets are those of 1.0. It then reports
the global-route headroom and the setup of each path group at the slow corner
(``scripts/group_report.tcl``), with placement wires and with the wires of a
global route, in a session that saves nothing. Detailed routing was not run.
The stages took two minutes in all.

Synthesis gave 33,166 cells and 729,804 um2 (4,060 registers), against 32,405
cells and 721,610 um2 for the same sources at 7.518 ns. The floorplan kept the
die, core and pins of the outline file and sized the regions from the
netlist. Its first try let the north band shrink by one row, which put three
``tx_pld`` pins below the band and failed the placement's pin-side check; the
band now reaches down past the lowest payload-in pin, which gives the 1.0
band of 200.34 um. The floorplan check of the placement then passed with 0
misses, and sign-off's ``frozen`` check (``make g150-trial-frozen``, only that
check) passed pins, pin order and outline against the 1.3 final DEF with 0
changes. ``make g150-trial-free`` places the same netlist without the
setting: the die grows to 1,508.16 x 1,005.48 um, and the same check fails
with 138 moved pins, 126 changes of order and both outline boxes.

Setup at the slow corner after the tree, functional mode, in ns. The 1.0 column
is the 1.0 layout's tree at 7.518 ns, from the same script; the control is the
1.3 netlist synthesized at 7.518 ns and laid out at 6.666 ns
(``make g150-control``).

===================== ========= ========= ========= ========= ========= =========
group                 endpoints 1.0 at    trial,    trial,    control,  failing
                                7.518 ns  placement global    placement endpoints
                                          wires     route     wires     (trial)
===================== ========= ========= ========= ========= ========= =========
first-tap loop        120       +0.513    +0.451    +0.560    +0.283    0
R2 update             68        +0.806    +0.571    +0.556    +0.300    0
add-compare-select    690       +0.260    +0.278    +0.413    +0.256    0
SRAM read to capture  285       +1.525    +0.771    +0.977    +0.858    0
LMS updater           1,741     +0.330    +0.352    +0.469    +0.241    0
the rest              9,725     +0.295    +0.425    +0.458    +0.195    0
===================== ========= ========= ========= ========= ========= =========

No functional group fails, so the total negative slack of each is 0. Hold
after the tree is +0.170 ns slow and +0.101 ns fast, and +0.101 ns at the SRAM
inputs. The SRAM clock pins lead their channel registers by 0.48 to 0.56 ns
at the slow corner. The ``sym_clk`` port registers lie within 0.112 ns of
their mean at the slow corner, against 2% of the period, 0.133 ns. The tree
left two slew misses at the fast corner on SRAM clock pins (1.0 left one at
the same stage, mended by the route stage's repair).

Shift mode misses. With the crossing and reset bound at 6.666 ns, 46 reset
recovery endpoints fail, worst -0.535 ns and in total -13.134 ns (1.0 at this
stage: -0.220 ns at 7.5 ns, 4 endpoints). The worst path runs from
``sym_rst_n`` through the reset bypass and 35 buffers of 0.11 to 0.17 ns that
placement's slew repair strung in a chain across the block, to
``u_survivor.capture_word[58]``. The route stage's repair took the same net
of 1.0 from -0.220 ns at the tree to +1.407 ns in the routed 1.3 layout
(flow extraction), so a routed grade should meet it. A buffer tree of eight
loads a stage in place of the chain, as ``scan_en`` has, would take about four
levels and some 1 ns, against the chain's 5.1 ns.

``runs/11_worst_paths.txt`` gives the worst path of each group with its cells.
The worst add-compare-select path at 6.666 ns runs from the branch-metric
register ``branch_metric_0[40]`` to ``state_metric_1[2]`` through 34 cells,
5.73 ns from the clock pin with derate, against 44 cells and 6.58 ns for the
metric-to-metric path that is the worst of the signed-off 1.3 layout.

The plan expected add-compare-select to be about 0.6 ns short and each
precoder loop about 0.35 ns, from the 1.3 slacks less the 0.852 ns of period
given up. The trial disagrees. Synthesis for 6.666 ns starts placement at
-0.108 ns (the 7.518 ns netlist at -0.726 ns), and the tree's repair, aimed at
the new period, gains the rest. Even the 7.518 ns netlist met every group
after the tree, with 2,060 more cells and 3% more cell area. The 1.3 slacks
were where repair stopped once 7.518 ns was met, not the limit of the logic.
On the 1.0 layout add-compare-select moved from +0.260 ns at this stage to
+0.251 ns at sign-off, so the trial's +0.278 ns suggests about +0.25 ns for a
grade routed and signed off without RTL changes. That is an estimate: the
trial was not routed, and sign-off extracts.

From the paths, no functional group needs an RTL or floorplan change to meet
6.666 ns at this stage, and the margins left (+0.278 ns for add-compare-select,
+0.451 and +0.571 ns for the precoder loops) are those of 1.0 at 7.518 ns. The
gain of the plan's restructured add-compare-select was not measured, since
the trial changes no RTL. It would add margin, at the cost in cells and wires
of J3 and J4. The SRAM read keeps +0.771 ns with the macros' clock lead of
about 0.5 ns, and stays the limit the plan names. The reset bound in shift
mode needs the route stage's repair, as in 1.0, or a reset tree.

Global route of the tree, with the flow's adjustments, overflowed by 0 tracks.
The headroom report (``build/g150_trial/reports/margin/cts.txt``) gave 0, 0,
33 and 171 tracks over at cuts of 0, 5, 10 and 15% (1.0 at its tree: 1, 1, 15
and 108). At 10% the receive column has 8 vertical tracks over, at 15% the
north band takes 95 of the 171. In the receive column Metal2 is 88.1% used on
average and at capacity in 30.9% of its gcells, Metal3 81.9% and 20.4%,
Metal4 49.8% and 0.2%, Metal5 27.6% and 0% (1.0: 30.7%, 19.3%, 0% and 0% at
capacity).

Cells after the tree by unit, trial against 1.0 (1.0 has no RX_COUNT or RX_LOST
and no revision ties):

========================================== ======= =======
unit                                       trial   1.0
========================================== ======= =======
u_precoder                                 11,696  11,687
u_acs                                      8,656   8,037
u_branch_metric                            4,767   4,689
u_lms                                      3,818   3,780
u_survivor                                 1,732   1,732
u_traceback                                956     955
u_reg_file                                 834     675
u_rx_output                                389     400
u_rx_front                                 296     292
u_reg_port                                 263     258
u_tap_bank_a and u_tap_bank_b, each        200     200
u_mapper                                   66      66
u_tx_encoder                               28      28
u_reset                                    6       6
top level (tree, port and repair buffers)  4,687   4,677
all                                        38,589  37,677
========================================== ======= =======

Power on the workload is an estimate of the project's own
(``make power-estimate``): typical corner, placement wires and the activity
of the testbench's workload run on the RTL at the same period. It gives 83.75
mW on the trial's tree at 6.666 ns. On the 1.3 final layout at 7.518 ns it
gives 73.99 mW where sign-off measured 71.95 mW, so it reads 2.8% high, and
the trial's figure corrected by that ratio is about 81.4 mW, under the 90 mW
of the grade. The SRAMs take 33.4 mW of it, the precoder 15.6, the clock
trees 8.7, the branch metrics 8.2 and add-compare-select 7.3.

Sign-off of the four releases (run 24)
--------------------------------------

A fresh clone of 79505f2 with an empty build folder ran ``make signoff``
without ``--record`` from 07:04 to 09:38. It rebuilt every level and gave
SIGNOFF PASS for all four releases, and no recorded figure moved:

======= ====== ======== ========== ========= ========== ============ ======================
release passed DEF      setup (ns) hold (ns) power (mW) mutants      frozen
======= ====== ======== ========== ========= ========== ============ ======================
1.0     30     9f25fd45 +0.251     +0.101    71.7       28/30, 18/20 n/a
1.1     31     3d5d6414 +0.251     +0.099    71.9       27/30, 18/20 189 added, 261 nets
1.2     31     fcf5bfda +0.253     +0.090    71.9       27/30, 18/20 1,625 added, 794 nets
1.3     31     e5aeb7e4 +0.253     +0.090    72.0       28/30, 18/20 3 added, 41 nets
======= ====== ======== ========== ========= ========== ============ ======================

Each final DEF has the checksum of its release. The bench, coverage, mutant
and gate-level checks ran the new bench on every release. The mutant count of
27 or 28 of 30 depends on whether sign-off's proof that one draw
(``x_tap2_imag`` never reset) is equivalent ends within its time limit; it was
28 for 1.0 and 1.3 here and in run 23, and 27 for 1.1 and 1.2, above the limit
of 26 either way. The own checks after each sign-off passed (scan flush,
four-state reset check, clock report, route headroom and, for 1.2 and 1.3,
the spare report). The release run and the views were not repeated, since no
layout changed. ``make ci`` passed on a clean clone of 92d5c96 in 1,075 s
while this run was going on.
