Run 31: the symbol reset held until sym_rst_n rises, in 1.3, 2.0 and 3.0
=========================================================================

A symbol reset that fell soon after the end of a control reset, or of another
symbol reset, asserted at once on the old confirmation of the control side's
hold and was then released with ``sym_rst_n`` still low. The control side had
seen the pin high just before the fall, so it dropped its hold and then the
confirmation, and two ``sym_clk`` edges after the confirmation fell on the
symbol side the request rose and the synchronizer let the domain out. The
held CTRL write was carried out, payload words were taken and symbols sent,
until the control side saw the fall and confirmed again. The cause was the
request ``sym_rst_n | (~hold_confirm_sync & ~scan_mode)``, in which the
confirmation both delayed and could end an assertion.

The mend is a ``sym_clk`` flag, ``sym_reset_open``, cleared asynchronously by
the confirmed request and set again only at an edge with ``sym_rst_n`` high;
the request into the synchronizer is the confirmed request and
(``sym_rst_n`` or the flag). It is the fourth patch (``eco/reset_assert.patch``)
with the bench run ``reset_window``. Every release that the chip takes carries
it as a metal-only change made by ``eco/reset_assert_edit.tcl``: 1.3 on the
routed database of the loss flag's change, 2.0 and 3.0 on their own routed
databases, which the unchanged flows build from the copy without the fourth
patch. Run 31 is the working build of fb44454: the layouts, their changes
and the sign-off of the three releases with ``--record``, followed by the own
checks.

The bench run
-------------

The run sweeps the time from the end of an 80 ns control reset to the fall of
``sym_rst_n`` (case 1), and the high time between a 200 ns and a 400 ns symbol
reset (case 2), over 0 to 199.4 ns in 0.77 ns steps, 260 sequences each, with
payload at every edge and CTRL writes back to back so that one is pending at
each fall. Once the outputs show the assertion, any transmit or receive
output, ``reg_ack`` or payload word taken before the second edge with
``sym_rst_n`` high fails the run. Each sequence ends with the pending write
carried out and symbols flowing again.

On the reset controller before the change (the 1.3 copy with
``tests/cases/reset_assert_undone.patch``) the run fails at the first
sequence that lets a word through::

    ERROR 130159.134 ns: symbol reset 115.50 ns after a control reset: payload word taken 3 edges before this tx_sym_valid with sym_rst_n low, 83.5 ns after sym_rst_n fell

In a copy of the bench without the stop at the first error, case 1 failed
from 115.50 to 123.97 ns and case 2 from 75.46 to 83.16 ns at 7.518 ns, and
case 1 from 116.27 to 125.51 ns and case 2 at 16 high times from 56.98 to
88.55 ns at 6.666 ns. On the changed controller all 520 sequences pass::

    235740 ns: symbol resets after a control reset: 260, 0 broken
    517640 ns: symbol resets after a short release: 260, 0 broken
    pass reset_window (1.3 sources)

Seeds 1 to 16 pass at 7.518, 6.666 and 9.7 ns, and 5.5, 7.0 and 8.0 ns pass
too. The run takes about 0.5 s in the simulator and 3 s in sign-off's
Verilator build. Sign-off allows at most 12 bench runs, so the run goes after
``resets`` in the run of seed 12, as ``regs+lost`` does.

What the run cannot see: a white-box count found the old controller letting
the domain out inside the reset in 175 of the 520 sequences at 7.518 ns, for 1
to 9 edges, and only the 23 releases of 8 or 9 edges reach the ports (the
repeated write lands at E + 2, the first word is taken at E + 3 and its symbol
leaves at E + 6). At 9.0 and 9.7 ns the early releases last at most 7 edges,
and the old controller passes the run. ``reg_ack`` cannot show a symbol-side
access, since the control side holds its acknowledge on its own, and the
receive outputs are only checked to stay low, without receive traffic.

The layouts
-----------

The two steps of 1.3 rebuilt the loss flag's change on the 1.2 database with
DEF e5aeb7e4, as before, and the held reset on a copy of it. The 2.0 and 3.0
flows, now fed with the copy without the fourth patch, rebuilt DEFs 54ea2ece
and 407b9a31. The releases before 1.3 kept 9f25fd45, 3d5d6414 and fcf5bfda.

=============== =============== ========================= ============ ========== ============
release         island          spares                    named cuts   nets       final DEF
=============== =============== ========================= ============ ========== ============
1.3             ``south_4``     flop, nor2, inv, and2     3            14         f42a598b
2.0             ``south_1``     flop, nor2, inv, and2,    3            15         a3451b0b
                                buf
3.0             ``south_1``     flop, nor2, inv, and2,    3            15         15e69873
                                buf
=============== =============== ========================= ============ ========== ============

The report of 1.3 (``build/rx_lost/reports/rx_lost.txt``)::

    metal: confirmed request _1648_ from _1792_, 3 loads
    metal: open flag in south_4, 38.2 um from the synchronizer
    metal: sym_rst_n from net57 (2 loads), 37.7 um
    metal: open flag clock from clknet_leaf_61_sym_clk (6 sinks), 28.3 um from its driver
    metal: spare_south_4_flop_1 into chain 0 (lengths 565,566,565,565,565,565,565,104) in front of u_reg_file.switch_count[31]$_DFF_PN0_, 0.0 um more scan wire
    metal: spare_south_4_flop_1/RESET_B estimated hold 0.258 ns
    metal: u_reset.u_sym_reset_sync.first_stage$_DFF_PP0_/RESET_B estimated hold 0.334 ns
    metal: 3 named cuts made, 4 spare cells used
    check: worst of the watched paths setup 5.173 ns, hold 0.212 ns; whole design setup 0.307 ns, hold 0.095 ns

In 2.0 and 3.0 the synchronizer's leaf already drives 8 sinks, the kit's
fanout limit for the tree's buffers, so the flag takes the island's buffer on
the branch that drives that leaf (``clknet_8_2__f_sym_clk`` with 7 loads in
2.0, ``clknet_7_0__f_sym_clk`` with 2 in 3.0).

Three tries did not stay:

- A new 2.0 layout from the changed RTL (the flow from synthesis, no metal
  change). Its route stage stopped with 6 tracks of global-route overflow on 6
  gcell edges, where the layout of the same flow without the fourth patch has
  none. The flag and its gates moved the placement enough to shift the
  congestion, so 2.0 and 3.0 take the same metal-only change as 1.3 instead of
  a new layout, and their base layouts stay as signed off.
- The first edit of 2.0 and 3.0 took the nearest leaf with room for the flag,
  437 and 371 um away, and put the 3.0 flag into chain 5 with 1,830 um of new
  scan wire. The chain trace of the metal-only procedure stopped at an
  inverter pair that repair had put into a link of chain 5, so that chain
  looked 12 flops long and shortest. The trace now follows inverters, and the
  3.0 flag joins chain 1 with 45 um of scan wire.
- The second edit hung the flag on the synchronizer's own leaf as a ninth
  sink. The change's own limit check failed on the leaf buffer's fanout (9 of
  8), which led to the sibling buffer above.

Sign-off (run 31)
-----------------

1.3 (``signoff/thp_codec_rx_lost.toml``, ``--record``)::

    PASS  frozen       6 of 6 items passed, 98 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  crossings    10 of 10 items passed, 133 s
            note: listed with a reason, and not verified: other/sym_rst_n
    SIGNOFF PASS thp_codec-rx_lost: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ================== ==================
figure                          run 24             run 31
=============================== ================== ==================
setup, slow, func               +0.253 ns          +0.253 ns
hold, fast                      +0.090 ns          +0.086 ns
power, typical                  71.95 mW           71.96 mW
synthesized cells               32,400             32,317
nets rerouted against 1.2       41                 55
cells added against 1.2         3                  3
timed endpoints                 25,104             25,110
=============================== ================== ==================

The worst hold path is the one of 1.1 to 1.3, the scan link of chain 4 from
``u_branch_metric.tent_decision_q[7]`` into ``u_reg_file.rx_count[16]`` at the
fast corner, 4 ps shorter than in run 24. The change did not touch that net;
the counter's clock branch runs past the rerouted nets of the south region.
The removal check from the flag into the synchronizer has +0.312 ns at the
fast corner in shift mode. The synthesized count is 83 cells lower although the
RTL gained a register: synthesis of the copy without the fourth patch on the
same build gives 32,405 cells by its own count and 32,322 with it, so the
optimization of the rest of the design moved, not the change. Only the
netlist that sign-off compares changes; the layout keeps the 1.2 cells. The own checks after it pass: the flush through
every chain (chains 0 and 1 of 566 flops, 131 spare flops left out), the
four-state reset check on the synthesized and final netlists, the clock
report (port registers 0.057 ns from their mean at the slow corner, worst
register clock slew 0.089 ns at ``u_reg_file.u_request_sync.first_stage`` on
the flag's leaf), the route headroom (0, 0, 16 and 82 tracks at 0, 5, 10 and
15%) and the spare report (15 used, every cell within 150 um).

2.0 (``signoff/thp_codec_g150.toml``, ``--record``) and 3.0
(``signoff/thp_codec_compact.toml``, ``--record``)::

    SIGNOFF PASS thp_codec-g150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-compact: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ================== ================== ================== ==================
figure                          2.0, run 27        2.0, run 31        3.0, run 29        3.0, run 31
=============================== ================== ================== ================== ==================
setup, slow, func               +0.233 ns          +0.233 ns          +0.324 ns          +0.324 ns
hold, fast                      +0.030 ns (shift)  +0.030 ns (shift)  +0.184 ns          +0.165 ns
power, typical                  81.00 mW           81.02 mW           73.87 mW           73.88 mW
synthesized cells               33,161             33,272             32,400             32,317
timed endpoints                 25,104             25,110             25,104             25,110
=============================== ================== ================== ================== ==================

The worst hold of 3.0 is now the new scan link from the flag into
``u_reg_file.read_data[15]``, +0.165 ns at the fast corner against the
compact's bar of +0.05 ns; that of 2.0 is still ``scan_in[4]`` into
``u_branch_metric.square_symbol_q[1]``. The removal checks from the flag into
the synchronizer have +0.294 ns (2.0) and +0.277 ns (3.0) at the fast corner
in shift mode, and those from the confirmation into the flag +0.256 and
+0.235 ns in the functional mode. Sign-off's gate simulation runs
``reset_window`` on the synthesized and final netlists of all three releases,
from three random start states and from all ones, and passes.

The own checks of 2.0 pass after one fix: its spare report listed no used
spare, as no change had used one, and failed on the five connected spares of
the held reset. It now reads the grade's used list, as 3.0's does, and each
rehearsal's report reads that list with the rehearsal's own. Then the scan
flush, the four-state reset check, the clock report (port registers 0.094 ns
slow, SRAM input hold 0.132 ns fast, register clock slew 0.115 ns), the route
headroom (0, 1, 72 and 184 tracks at 0, 5, 10 and 15%), the spare report (71
islands, 5 used, every cell within 150 um), the setup by group (as in run 26)
and the reset trees (+1.336 ns, +1.454 ns in run 26: the pin's net now also
runs to the flag's island) pass.

3.0's own checks give what run 30 gave: the clock report fails on the
port-register skew of 0.204 ns (slow), the spare report fails on the coverage
alone (206.8, 161.3 and 157.3 um), and the route headroom (1, 7, 15 and 84
tracks), the setup by group, the reset trees (+1.729 ns) and the glitch check
(1,770 nets, worst 19.9%) pass. The 2.0 glitch check still finds its two tie
nets at 20.8%.

Hand-off and rehearsals (run 31)
--------------------------------

``make handoff`` (1.3), ``make handoff HANDOFF_RELEASE=2.0`` and ``=3.0``
rebuilt the views on the layouts with the held reset. They agree with
sign-off within 11.8, 16.2 and 14.6 ps at every port group, mode and corner.
The 1.3 mask list against 1.2 still changes the same eight masks, Via1 to
Metal5, and nothing else::

    masks that change: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    mask list: PASS 8 masks change, every other layer is the same

The mask lists of 2.0 and 3.0 against 1.3 find every mask new (14 and 16 of
them differ), and their LEF checks pass. The metal-only rehearsals run on
the changed layouts of 2.0 and 3.0 with four more spares each (one named cut,
12 nets by sign-off's count, no cell added or moved, frozen, routing and
antenna checks pass). The 2.0 rehearsal's spare report passes with nine used
spares, and that of 3.0 fails on the coverage alone, as before.

Clean checkout (run 32)
-----------------------

A fresh clone of 2576bbc with an empty build folder and the locked files
beside it ran ``make signoff SIGNOFF_FLAGS=--record`` in 98 minutes::

    SIGNOFF PASS thp_codec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-rx_count: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-rx_lost: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-g150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-compact: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was compared and passed in each. Every final DEF equals that of run
31 (9f25fd45, 3d5d6414, fcf5bfda, f42a598b, a3451b0b and 15e69873, with the
bases e5aeb7e4, 54ea2ece and 407b9a31), and ``signoff.csv`` came out equal to
the one that run 31 recorded. The own checks after each sign-off passed up to
the 3.0 clock report, which fails on the port-register skew of 0.204 ns as
before and ends ``make signoff`` with an error; the rest of 3.0's own checks
are those of run 31 on the same DEF.

On the same build ``make release``, ``make release-2.0`` and ``make
release-3.0`` gave SIGNOFF PASS with ``--release``::

    SIGNOFF PASS thp_codec-rx_lost: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS thp_codec-g150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS thp_codec-compact: 31 passed; not applicable: rebuilt, levels, faults
