Runs 25 to 27: release 2.0, the 150 MHz grade
==============================================

Release 2.0 is the 1.3 RTL laid out afresh at a ``sym_clk`` period of
6.666 ns in the outline and pins of 1.0 to 1.3. Run 25 covers the layouts
tried on the working build, run 26 the sign-off and own checks of the working
build, and run 27 the sign-off of all five releases from a clean checkout.

Sources and configuration (run 25)
----------------------------------

``make g150-sources`` copies the sources with the three release patches and
``grade/g150.patch``, which sets the first clock of the design description to
6.666 ns. ``make g150-rtl-check`` found the 21 RTL files byte for byte those
of the 1.3 copy, and ``make g150-rtl-check-bad`` failed on a copy with one
comment line added to ``rtl/thp_acs.sv``. Sign-off's bench on the grade's
sources gave 16 of 16 items, 1,050.1 Mb/s each way and latencies of 3 and 265
cycles (``make g150-source-checks``).

``signoff/thp_codec_g150.toml`` was run from a shell that exports neither
``SYM_CLK_PERIOD`` nor ``CROSSING_BOUND``. Its figures give ``period_ns`` =
6.666, and the shift-mode reset paths are bounded by ``max_delay`` 6.666 ns
in its timing reports, so the mode settings reach the constraints. The modes
of 1.0 to 1.3 moved to ``signoff/thp_codec.modes.toml``.

Layouts tried (run 25)
----------------------

Each layout ran the whole flow, synthesis at 6.666 ns included (33,166
cells), with the outline of ``flow/outline_1.0.tcl``. Timing is the flow's,
slow corner, after routing unless the row says otherwise.

==== ======================================== ============================================
try  change                                   result
==== ======================================== ============================================
1    reset trees of fanout 8 at every level,  shift -1.076 ns after the tree: repair
     built before repair                      rebuffered every level, 36 stages on the
                                              worst path; global route 3 tracks over
2    leaves of 8, four-way levels above,      shift +0.771 ns after the tree, routed
     tree dont_touch                          +0.300 ns (functional) and +1.524 ns (shift);
                                              the island stage stopped: repair had
                                              merged 5 active revision ties into others
3    revision ties dont_touch before repair;  routed, 66 islands; sign-off passed every
     tree nets named apart from their         check but ``electrical`` (14 ``A_BM`` pins of
     buffers                                  bank 3 at 0.729 ns against 0.595) and
                                              ``record`` (no recorded row yet)
4    trees built after repair; stale global   electrical, slack, clocks and frozen pass;
     route markers cleared; island plan and   73 islands; the clock report failed on
     window for a fresh layout                port-register skew, 0.255 ns at
                                              ``u_tx_encoder.input_data[6]``
5    port registers held to their mean        1 track over the adjusted capacity at the
     (``PORT_REGISTER_SKEW`` 0.06 ns)         east mouth of channel 1 after repair;
                                              the move's own arrival estimate was wrong
                                              and the skew stayed at 0.255 ns
6    leaf arrival read at its driver; route   global route 0 tracks over; routed
     stage takes a few tracks over the        +0.291 ns (functional), +1.471 ns (shift),
     adjusted capacity where all keep free    hold +0.101 ns fast; own checks pass
     tracks
==== ======================================== ============================================

Try 3's electrical failure came from the held reset nets: with any net held
before repair, repair added 771 ties and removed 115 buffers behind them,
against 1,073 and 160 without, and the buffers ahead of the SRAMs' bit-mask
pins stayed. The trees now go in after repair, once repair's own buffers on
the reset nets are out (865 on the symbol reset, 11 on the control reset),
and repair treats the ties as in 1.0. A tie-driven ``RESET_B`` net (the flops
without a reset) got a tree of its own in tries 1 to 3, which the root search
now leaves out.

The route stage stops on global-route overflow. In try 5 one gcell edge at
the east mouth of channel 1 stayed 1 track over the adjusted capacity after
50, 100 and 200 congestion iterations, while the same placement showed no
overflow at a 5% cut, and the router stated that every edge kept free
tracks. The stage now starts detailed routing with up to 4 tracks over the
adjusted capacity when every such edge keeps free tracks, and the final
stage's violation count decides. Try 6 had no overflow at all, so the rule
did not come into play for the release.

The final DEF of try 6 has the checksum 54ea2ece. The 1.0 layout rebuilt in a
scratch folder after each change of the shared scripts kept 9f25fd45.

Reset trees
-----------

``make g150-reset-trees`` on the final layout, shift mode, slow corner,
sign-off's extraction:

======== ====== ======= ====== ========== =============== ==============
net      levels buffers loads  root (ns)  insertion (ns)  slack (ns)
======== ====== ======= ====== ========== =============== ==============
symbol   6      683     3,952  3.203      0.990 to 1.710  +1.454
control  3      21      75     0.869      0.437 to 0.460  +5.123
======== ====== ======= ====== ========== =============== ==============

The root column is the arrival at the root buffer's input, counted from the
mean clock arrival at which the reset input is launched. The trial had missed
the bound by 0.535 ns at the tree. ``make g150-reset-trees-bad`` fails on
1.3, which has no planned tree.

The layout tool warns that switching neighbours could move 2 of the upper
tree nets (``reset_tree__1647__3_13_net`` and ``reset_tree__1647__2_24_net``)
by up to 0.66 of the supply after routing. Its repair cannot act on them,
since they are dont_touch. Sign-off has no noise check, and this was not
analysed further.

Revision pairs and spare islands
--------------------------------

The island stage put each revision pair side by side, centres 1.92 um apart,
4.7 to 27.3 um from the read-data gate of its active tie; the idle ties had
stood 63 to 373 um from their partners. It planned 71 islands (1,846 spare
and tie cells), which the spare report passes, every standard cell within
147.7 um of an island of its region:

========= ======= ===================
region    islands farthest cell (um)
========= ======= ===================
north     20      142.1
receive   17      147.7
south     13      134.1
west      6       133.0
strip     4       134.9
channel1  5       130.9
channel2  6       132.6
========= ======= ===================

Release 1.2 has 67 islands. The plan is the same, and the count follows the
free sites of the layout. Where the islands kept apart left 8 cells of the
north band beyond every site of the planning reach (132 um), they are left to
a chosen island within the full 150 um, and the coverage check after
placement has the last word; on 1.2's layout the plan gives the same list as
before.

``make g150-rehearsal`` wired spares into a copy of the final layout by metal
alone: a buffer of island ``channel2_4`` as a new leaf on
``clknet_leaf_30_sym_clk``, the island's flop behind a delay cell, the flop
into chain 2 by one named cut, a nand2 at the end of a 302.5 um route, and
version bit 0 moved from ``u_low`` to ``u_high``. The cell count stayed
89,630, 13 nets were rerouted with 0 router and antenna violations, the
watched paths kept +3.847 ns setup and +0.256 ns hold, and sign-off's frozen
(0 cells added, removed, resized or moved), routing and antenna checks passed.
The spare report of the result passes with the 4 used spares listed.

Congestion
----------

Global-route headroom after the tree of try 6 (``make route-margin``):

============ ================================
cut          tracks over the capacity
============ ================================
0%           0
5%           1 (receive column, vertical)
10%          73
15%          263
============ ================================

In the receive column Metal2 is at capacity in 31.3% of the gcells and
Metal3 in 20.0% (trial: 30.9% and 20.4%). The congestion map of the routed
block is ``doc/thp_codec_congestion_2.0.png``.

Timing by path group
--------------------

Setup at the slow corner with sign-off's extraction of the final layout
(``make g150-groups``), against the trial after the tree:

==================== ========== ========== =============================================
group                trial      2.0        worst path
==================== ========== ========== =============================================
first-tap loop       +0.451     +0.545     ``x_tap1_real[12]`` to ``x_loop_q[48]``
R2 update            +0.571     +0.552     ``x_delay_i[3]`` to ``sum_r2_real[8]``
add-compare-select   +0.278     +0.232     ``branch_metric_0[40]`` to ``state_metric_1[2]``
SRAM read            +0.771     +0.646     bank 2 to ``capture_word[124]``
LMS                  +0.352     +0.363     ``imag_error_q[3]`` to ``part_imag[18]``
the rest             +0.425     +0.447     ``square_q[1]`` to ``branch_metric_0[142]``
==================== ========== ========== =============================================

Every group keeps more than 0.1 ns, so no loop was restructured and the
fallback of finding J3 was not built. The worst paths with their cells are in
``runs/12_worst_paths.txt``. The SRAM clock pins lead their channel registers
by 0.256 to 0.602 ns at the slow corner (1.0: 0.416 to 0.553 ns). The worst
SRAM read path starts at bank 2, the bank with the smallest lead, and keeps
+0.646 ns; hold at the SRAM inputs keeps +0.261 ns (slow) and +0.123 ns
(fast), so the leads were left as the tree stage set them.

Clocks
------

``make clock-report`` on the final layout with sign-off's extraction:

=================================== =============== ===============
figure                              slow            fast
=================================== =============== ===============
SRAM input hold (margin 0.1 ns)     +0.261 ns       +0.123 ns
port-register skew, sym_clk         0.094 ns        0.042 ns
port-register skew, ctl_clk         0.005 ns        0.002 ns
register clock-pin slew, sym_clk    0.115 ns        0.046 ns
register clock-pin slew, ctl_clk    0.076 ns        0.033 ns
=================================== =============== ===============

The limit of the port-register skew is 2% of the period, 0.133 ns. The tree
stage moved two transmit input registers, 0.406 ns late, to an earlier leaf.
The SRAM clock pins and the tree-cell inputs are reported beside the
register pins and not held to the 0.15 ns limit (0.325 ns at the SRAMs, slow).

Power
-----

The project's estimate on the workload at the typical corner, placement
wires, against 1.3 (``make g150-power``; calibrated by sign-off's 71.95 mW on
1.3, which the estimate reads 2.8% high):

==================== ========= =========
unit                 1.3 (mW)  2.0 (mW)
==================== ========= =========
SRAMs (survivor)     29.66     33.39
precoder             13.97     15.59
clock trees          7.23      8.44
branch metrics       7.13      8.21
add-compare-select   6.20      7.26
LMS                  3.39      3.92
top level            3.46      3.59
the rest             2.95      3.28
total, raw           73.99     83.66
total, calibrated    71.95     81.4
==================== ========= =========

Everything scales with the clock, by 7.518 / 6.666 = 1.128. Sign-off's
figure for 2.0 is in the next section.

Sign-off of the five releases (run 27)
--------------------------------------

A fresh clone of 2b3e99a with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` from 12:01, in a shell that exported neither period
setting. It rebuilt every level and gave SIGNOFF PASS for all five releases:

======= ====== ======== ========== ========= ========== ============ ======================
release passed DEF      setup (ns) hold (ns) power (mW) mutants      frozen
======= ====== ======== ========== ========= ========== ============ ======================
1.0     28     9f25fd45 +0.251     +0.101    71.7       28/30, 18/20 n/a
1.1     29     3d5d6414 +0.251     +0.099    71.9       28/30, 18/20 189 added, 261 nets
1.2     29     fcf5bfda +0.253     +0.090    71.9       28/30, 18/20 1,625 added, 794 nets
1.3     29     e5aeb7e4 +0.253     +0.090    72.0       28/30, 18/20 3 added, 41 nets
2.0     29     54ea2ece +0.233     +0.030    81.0       28/30, 18/20 pins, outline kept
======= ====== ======== ========== ========= ========== ============ ======================

The four earlier DEFs kept their checksums and their figures are those of
run 24, so the changes to the shared scripts (the reset-tree and port-register
settings, the island library, the stage names of the island route and the
final stage, the route stage's rule and the cleared route markers) left them
alone. The ``record`` check is not judged in a ``--record`` run; the renewed
``runs/signoff.csv`` holds the figures of all five; only the rows of 2.0
are new. The clean clone had no ``../shared/lock`` beside it, so its ``lock``
check was not applicable there; the runs on the working build compared the
lock and passed it.

2.0 gave +0.233 ns of setup in the functional mode (+1.228 ns in shift) and
its worst hold of +0.030 ns at the fast corner in shift mode, from
``scan_in[4]`` to the scan input of ``u_branch_metric.square_symbol_q[1]``.
The flow's own extraction had read +0.101 ns on that path, so the repair's
0.1 ns margin did not carry over; it meets sign-off's limit and was left.
Power is 81.0 mW on the workload at the typical corner (the estimate by unit
above, calibrated, reads 81.4), IR drop 0.37% (4.48 mV), DRC 0 markers, LVS
clean, mutants 28 of 30 and 18 of 20, coverage 100%, and the bench and the
gate-level runs of the final netlist measure 1,050.1 Mb/s each way with
latencies of 3 and 265 cycles. The own checks after each sign-off passed: scan
flush and four-state reset on every release, the clock report (2.0 with the
figures above), the route headroom, the spare report for 1.2, 1.3 and 2.0,
and for 2.0 the group and reset tree reports, which repeat the working
build's figures. 2.0's final DEF has the checksum of the working build,
54ea2ece.

The hand-off views of 2.0 were built on the working build of the same commit
(``make handoff HANDOFF_RELEASE=2.0``, run 26): the view check agreed with
sign-off within 16 ps at every port group, mode and corner, both SDC files
read without a warning, the 161 LEF pins equal those of 1.3 (a copy with
``sym_clk`` moved 6 um fails), and the mask list against 1.3 passes as a new
layout, all 16 masks new and 14 of them different (TopVia1 and TopMetal1 have
the same geometry).

With the renewed ``runs/signoff.csv``, ``make release-2.0`` on the working
build (same commit, same DEF) gave SIGNOFF PASS with ``--release``: 31 checks
passed, ``lock`` and ``record`` among them, and ``rebuilt``, ``levels`` and
``faults`` not applicable. It is counted with run 26.

Not run: the 2.0 bench at other periods, the 1.0 to 1.2 benches at 6.666 ns,
a noise analysis of the reset trees, and the hand-off views from the clean
checkout itself.

