Runs 15 to 17: release 1.2, revision ties and spare islands as an ECO
=====================================================================

Release 1.2 takes the version field of ID from tie cells (0x54480305) and
adds islands of spare cells over every region, so that a later fix can be
made on the metal masks alone. The 1.0 tree and the 1.1 patch are unchanged.
The change is ``eco/revision.patch``, applied after the 1.1 patch to a copy
in ``build/spares/src``, and ``make spares`` builds it on the routed 1.1
database with ``eco/spares_place.tcl``, ``eco/spare_plan.py`` and
``eco/eco_route.tcl``. The specification's section "Release 1.2" describes
the steps.

Run 15 is the ECO and its checks on the working build, run 16 the sign-off of
all three releases from a clean checkout, and run 17 the release run and the
views on the same build.

Getting the islands in (run 15)
-------------------------------

The first trials let the legalizer place each island's 26 cells from one
point. Cells that found no room nearby went far, and an island's centre moved
up to 893 um from its site, so four regions broke the 150 um rule (north
239.9 um, channel2 222.4 um). We then slotted the cells ourselves into the
free stretches of the island's window, widest first and nearest the middle,
and made the window grow where it was too full. The other causes showed up one
at a time:

===================================================== ===================================================
trial                                                 result
===================================================== ===================================================
legalizer from one point, planning reach 132 um       65 islands, centres up to 893 um off, 5 regions over
cells slotted into windows of up to 160 x 40 um       an island in the north band did not fit: the plan
                                                      counted stretches too short for any cell, and
                                                      islands shared their windows
stretches of 2.88 um and more, islands 60 um apart,   63 islands, centres up to 17.6 um off, north 150.9 um
planning reach 138 um                                 and receive 150.2 um
planning reach 132 um, windows up to 200 x 80 um,     67 islands, centres up to 16.6 um off, worst
fill removed only under new cells                     144.4 um; the placement check failed on two cells
                                                      that crossed from the receive column into the south
                                                      region
fill taken only where it lies wholly in one region    passed, but the legalizer had scattered the revision
                                                      ties over 30 um
revision ties slotted in pairs, read-data gates and   passed, each pair side by side in one row (layout of
decode buffer slotted next to their flops             commit 2676f66)
===================================================== ===================================================

The ECO of commit 2676f66 then reported, in the clean checkout of run 16 as in
the working build::

    eco: removed eco_rx_count_80 sg13g2_nor2b_1
    eco: removed eco_rx_count_81 sg13g2_or2_1
    eco: version 0x03 from 16 revision ties, 8 read-data gates behind one decode buffer
    eco: before repair, new and touched endpoints: setup 1.208 ns, hold 0.326 ns
    eco: repair added 0 cells
    eco: after repair: setup 1.208 ns, hold 0.326 ns
    spare plan: 67 islands
    eco: 67 islands, 1742 spare cells, island centres within 16.6 um of their sites
    eco: region receive  19 islands, farthest cell 144.4 um (u_acs.snapshot_metric[129]$_DFF_PN0_)
    eco: 1767 cells added: 7 sg13g2_a21o_1, 67 sg13g2_a21oi_1, 67 sg13g2_and2_2,
         134 sg13g2_antennanp, 1 sg13g2_buf_2, 134 sg13g2_buf_4, 134 sg13g2_dlygate4sd3_1,
         134 sg13g2_inv_2, 1 sg13g2_mux2_1, 67 sg13g2_mux2_2, 134 sg13g2_nand2_2,
         67 sg13g2_nand3_1, 134 sg13g2_nor2_2, 67 sg13g2_o21ai_1, 134 sg13g2_sdfrbpq_1,
         75 sg13g2_tiehi, 343 sg13g2_tielo, 67 sg13g2_xor2_1
    eco: 0 fill cells put back, 2647 replaced by new cells
    eco: 428 nets touched, 9 of them had wires; global route overflow 0 tracks on 0 gcell edges
    eco route: 0 cells added by the antenna repair
    final: 0 router violations, 0 wiring faults, 0 antenna violations

The setup and hold above are the worst of both modes at both corners on the
D pins of ``read_data[15:8]``, with sign-off's extraction of the 1.1 layout
for unchanged nets, once the version cells were replaced and before the
repair round, which found nothing to do. Two cells were removed and none was
moved or resized. Sign-off's frozen check counts 1,625 cells added (it leaves
out the 134 diodes and the 8 idle revision ties, which connect to no signal),
2 removed and 794 nets rerouted: the 428 touched nets and neighbours that the
router moved.

The rebuilds after the shared code moved into ``eco/eco_lib.tcl`` and the
layout tool's options into ``tools/tools.mk`` gave byte-identical final DEFs
for 1.0 (md5 9f25fd45...), 1.1 (3d5d6414...) and 1.2 (b12fcabf..., before the
ties were paired). The clean checkout of run 16 rebuilt all three layouts
with the same md5 as the working build (1.2 of 2676f66: fcf5bfda...).

Timing before and after
-----------------------

Sign-off's own figures with extracted parasitics, 1.1 from run 13 and 1.2
from run 16:

====== ====== ============= ============= ============= =============
mode   corner setup 1.1     setup 1.2     hold 1.1      hold 1.2
====== ====== ============= ============= ============= =============
func   slow   +0.251        +0.253        +0.240        +0.212
func   typ    +2.649        +2.648        +0.152        +0.135
func   fast   +2.968        +2.968        +0.099        +0.090
shift  slow   +1.240        +1.209        +0.240        +0.212
shift  typ    +3.591        +3.588        +0.151        +0.135
shift  fast   +4.822        +4.820        +0.099        +0.090
====== ====== ============= ============= ============= =============

The worst setup path is still the 1.0 add-compare-select recursion in the
functional mode and the held address into ``read_data[8]`` in shift mode, now
through the mux of bit 8. The worst hold path is still the scan link from
``u_branch_metric.tent_decision_q[7]`` into ``u_reg_file.rx_count[16]``
(chain 4). Its data wires are unchanged, but the router moved part of the
branch net ``clkbuf_5_7__f_sym_clk`` next to the read-data register, where
the revision ties and gates now stand (37.4 fF against 32.6 fF in 1.1), so
the counter's clock arrives later and hold lost 9 ps at the fast corner and
28 ps at the slow one. The counter's branch now spans 2.269 to 2.560 ns at
the slow corner (2.244 to 2.530 ns in 1.1). A first layout with the ties
scattered lost only 4 ps there (+0.095 ns, run 15). Sign-off's limit is 0 and
the SDC already holds 0.05 ns of uncertainty, so we left it. A delay cell in
front of that SCD pin would restore the margin but change 1.1's chain link.
``runs/09_worst_paths.txt`` lists the worst paths of each mode and corner.

Global route: 0 tracks over before and after. The headroom report on the 1.2
placement, with all wires removed, gives 2, 1, 15 and 84 tracks over at a
further 0, 5, 10 and 15% capacity cut (run 16), against 1, 3, 16 and 70 for
1.1.

Spare report
------------

``make spare-report`` on the 1.2 layout::

    region     cells islands    worst (um)
    north      13393      19         140.2
    receive    14422      19         144.4
    south       5604      10         136.0
    west        1873       5         131.7
    strip        686       4         131.5
    channel1    1042       5         130.7
    channel2    1118       5         134.1
    sym_clk: 567 leaves, 290 with room
    ctl_clk: 13 leaves, 0 with room
    spare report: PASS 67 islands, 1742 spare and tie cells, every standard cell within 150.0 um of an island of its region

No ``ctl_clk`` leaf has fewer than eight sinks, so for the south islands the
report names the nearest branch net with room. The global-route usage round
the islands, the mean over Metal2 to Metal5 within 40 um, runs from 43.8%
(``spare_north_9``) to 85.4% (``spare_strip_1``), 62% on average. ``make spare-report-bad`` removed the 260
spare cells of the south region from a copy, and the report failed on it
(``FAIL coverage south: 5604 standard cells and no island``).

The scan tracer and the floorplan check left out the 134 spare flops and
passed on the 1.2 layout. On copies with one more unchained scan flop, named
plainly (``unchained_flop_1``) or as a spare with a load on Q
(``spare_south_99_flop_1``), both failed (``MISS chain_coverage 4058 of 4059``).
The chain-break case of the tracer had stopped before the chain since the scan
inputs got delay cells; it now follows them and fails the tracer again (556
flops on no chain).

Metal-only rehearsal
--------------------

``make metal-rehearsal`` on a scratch copy of the 1.2 database::

    metal: island north_13, leaf clknet_leaf_154_sym_clk with 5 sinks, 3.8 um from its buffer
    edit: spare_north_13_buf_1/A from spare_north_13_low_4 to clknet_leaf_154_sym_clk
    edit: spare_north_13_flop_1/CLK from spare_north_13_low_4 to spare_north_13_buf_1_X
    edit: spare_north_13_delay_1/A from spare_north_13_low_4 to u_tx_encoder.encoder_state[1]
    edit: spare_north_13_flop_1/D from spare_north_13_low_5 to spare_north_13_delay_1_X
    metal: long route to spare_north_13_nand2_1/A from u_acs.state_metric_0[114] (sg13g2_sdfrbpq_2), driver 301.1 um away
    edit: u_reg_file.u_revision.g_bit[0].u_high/L_HI from u_reg_file.version[0] to no net
    edit: u_reg_file.u_revision.g_bit[0].u_low/L_LO from no net to u_reg_file.version[0]
    metal: antenna check of u_acs.state_metric_0[114], 0 violations; at spare_north_13_nand2_1/A the highest cumulative area ratio is 2.22 of 200.00, on Metal3
    final: 0 router violations, 0 wiring faults, 0 antenna violations
    check: cells before 89843, after 89843
    slack: extracted, spare flop data (to spare_north_13_flop_1/D), func_fast: setup 6.706 ns, hold 0.395 ns
    check: worst of the new paths setup 4.197 ns, hold 0.187 ns; whole design setup 0.307 ns, hold 0.1 ns
    PASS  antenna      1 of 1 items passed
    PASS  frozen       4 of 4 items passed
    PASS  routing      6 of 6 items passed
    frozen figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 9

The base layers are unchanged, so the change is metal-only. The frozen check
counts the version bit's tie that gained its connection as added and the
other as removed, since it compares only connected cells. The slacks are the
flow's own extraction, not sign-off's. The long route stayed on Metal3 and
below, so it needed no diode, and the diode step of the procedure was tried
only on a forced case during its development. No simulation of the changed
netlist was made, and ``equiv`` and ``rtl`` were not run, since the rehearsal
changes the function on purpose.

Sign-off (run 16)
-----------------

In a fresh clone of commit ee6a0be with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` ran for 112 minutes at eight threads. Before its 1.2
stage began the clone was brought to commit 2676f66, which changed only
``eco/spares_place.tcl`` (the paired ties), so the 1.2 stage ran that
commit::

    SIGNOFF PASS thp_codec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS thp_codec-rx_count: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 134 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 39 of 13615 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    figures: cells_added=1625 cells_removed=2 nets_rerouted=794 placed_cells=39880
             cell_area_um2=616185 power_mw=71.94 setup_slack_ns=0.2528 hold_slack_ns=0.0903
    SIGNOFF PASS thp_codec-spares: 30 passed; not applicable: rebuilt, levels, faults, record

The gate simulation runs the patched testbench on the synthesized and final
netlists, so ID 0x54480305 was read on the final netlist. ``record`` wrote the
figures of 1.2 to ``runs/signoff.csv``; those of 1.0 and 1.1 did not change,
and the 1.0 and 1.1 final DEFs have the md5 of their releases. Our own checks
passed on all three layouts. On 1.2: the scan flush through the eight chains
with the 134 spare flops left out, the four-state reset check on the
synthesized and final netlists, the clock report (SRAM input hold at least
0.121 ns at the fast corner; ``sym_clk`` 1.515 to 2.560 ns slow, 0.634 to
1.031 ns fast; the counter's branch slew 81 ps), the headroom report and the
spare report above.

Release 1.2 (run 17)
--------------------

On the same build, ``make release`` ran the whole sign-off command on the 1.2
configuration with ``--release``::

    PASS  drc          3 of 3 items passed, 1059 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thp_codec-spares: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` is empty. ``make handoff`` wrote the views of 1.2 into
``build/handoff/1.2`` and checked them: the SDC of both modes read with no
warning, every view read back, and the Liberty views in a wrapper agreed
with sign-off's port timing within 12 ps at every port group, mode and
corner (the check allows 20 ps). The netlist and the GDS contain the spare
cells. ``make metal-rehearsal`` on the same build gave the excerpt above.
The views of 1.0 and 1.1 were not built again.

Not run or weak
---------------

- The spares are tested by nothing: they are on no scan chain and drive no
  output. A defective spare shows only when a change uses it.
- The chain links into the counter stay as 1.1 made them: those of chains 3
  to 6 detour 1,052 to 1,895 um to the south region, and chain 4's carries
  the worst hold path (+0.090 ns, fast, against +0.099 ns in 1.1).
- The rehearsal's diode step ran only on a forced violation, and its slacks
  are the flow's extraction.
- The spare report's coverage regions are written into the script from the
  floorplan; it stops if a database region lies outside them.
- The island count (67) is above the plan's rough 50 to 60: the greedy cover
  with a 132 um planning reach and the room that the full regions leave set
  it.
- The sign-off ``rtl`` check rests on random cycles for 39 of 13,615 points,
  and equivalence is checked with scan held off.
- The four mutant survivors of 1.0 survive again.
- The release run's DRC left out the kit's extra rules (the design is over
  10,000 cells), and density was not checked. Run 16 ran DRC with the
  extra rules (862 rules) on the same GDS and found no marker.
