Runs 11 to 14: release 1.1, the receive symbol count as an ECO
==============================================================

Release 1.1 adds RX_COUNT at 0x08 and ID version 0x02. The 1.0 RTL,
testbench, constraints and flow are unchanged, and the change is
``eco/rx_count.patch`` (RTL, model, testbench), which ``make eco`` applies to
a copy, synthesizes, and copies into the routed 1.0 database by
``eco/rx_count_place.tcl`` and ``eco/rx_count_route.tcl``. The specification's
section "Release 1.1" describes the steps.

The base
--------

Run 11 signed off the 1.0 layout that make rebuilt from the tree (commit
7c2d3dc, whose flow inputs are those of ca66162) at eight threads::

    PASS  drc          3 of 3 items passed, 2445 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thp_codec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of release 1.0 (run 09): 37,926 placed cells, cell
area 587,172 um2, setup +0.251 ns, hold +0.101 ns, 71.7 mW, 0.33% drop, and
``record`` found every figure within 2% of ``runs/signoff.csv``.
In the clean checkout of run 13 the base was built again from nothing, and
its final DEF is byte for byte the one of the earlier build
(md5 9f25fd45537b7ac59a1c4c87c3a2f6ab both), so the ECO starts from the
signed-off 1.0 layout.

How the ECO got its timing
--------------------------

The incrementer of the patched netlist is a ripple of about 30 gates, as is
TX_COUNT's, and it set the ECO's timing. We read the worst path of the new
endpoints at placement (sign-off's 1.0 parasitics for unchanged nets, new
nets estimated) after each change:

===================================================== ================= ============== ==========================
change                                                counter setup     repair cells   sign-off setup
                                                      before repair                    (worst path)
===================================================== ================= ============== ==========================
new cells piled beside TX_COUNT, legalized            -2.77 ns          none kept      not run
emptiest 60 um window near the read-data register     -0.15 ns          67             +0.012 ns (counter)
top byte's leaf one buffer later                      -0.03 ns          67             +0.181 ns (counter)
third and top bytes one and two buffers later         +0.11 ns          66             +0.190 ns (counter)
root buffer at the gate, cone cells started at the    +0.46 ns          9              +0.251 ns (1.0 path)
middle of their loads
===================================================== ================= ============== ==========================

The first placement spread the cells round one point, so every carry stage
drove 50 to 100 um of wire. The window near the read-data register holds
almost only fill and keeps the count bits near the read-data patch. The
repair could then close the path, but only by buffering with inverter pairs
on the counter bits. Turning those pairs into buffers lost 0.25 ns, so they
stayed and the scan tracers learned to follow inverter pairs; the final ECO
needs none. The skewed leaves give the carry into the upper bytes one and two
buffer delays more, and the starting places (each cone cell moved to the
middle of the cells it connects to before legalization) removed most of the
carry's wire. With the gate driving its three leaf inputs directly, the
branch's clock slew was 0.158 ns at the slow corner. A strong root buffer
beside the gate brought it to 0.084 ns.

The ECO (run 12)
----------------

``make eco`` in the clean checkout (commit a091511) reported::

    eco: target 355.296 85.05 um
    eco: 98 cells from the cones, 32 registers
    eco: clock gate on leaf clknet_leaf_61_sym_clk, now 6 loads
    eco: 7 clock buffers under the gate, the leaves of the upper bytes 1 and 2 buffers later than the others
    eco: 32 loads of pin/u_reg_file.ack_level$_DFF_PN0_/RESET_B through 4 buffers
    eco: 33 loads of port/scan_en through 5 buffers
    eco: 32 loads of eco_rx_count_net_p4 through 4 buffers
    eco: chain 0 takes 4 flops after u_reg_file.switch_count[14]$_DFF_PN0_, 565 long, detour 62 um
    eco: chain 6 takes 4 flops after u_rx_front.class_error_q[25]$_DFF_PN0_, 564 long, detour 1895 um
    eco: before repair, new and touched endpoints: setup 0.464 ns, hold -0.035 ns
    eco: repair added 9 cells
    eco: after hold round 1: setup 0.464 ns, hold 0.162 ns
    eco: 189 cells added: 32 sg13g2_a21o_1, 5 sg13g2_a21oi_1, 6 sg13g2_and2_1, 1 sg13g2_and3_1,
         8 sg13g2_buf_1, 34 sg13g2_buf_2, 6 sg13g2_buf_4, 1 sg13g2_buf_8, 3 sg13g2_dlygate4sd3_1,
         4 sg13g2_inv_1, 11 sg13g2_nand2_1, 1 sg13g2_nand3_1, 4 sg13g2_nor2_1, 11 sg13g2_nor2b_1,
         2 sg13g2_nor4_1, 1 sg13g2_or2_1, 32 sg13g2_sdfrbpq_1, 1 sg13g2_slgcp_1, 10 sg13g2_xnor2_1,
         16 sg13g2_xor2_1
    eco: 1936 fill cells put back, 337 replaced by new cells
    eco: 240 nets touched, 49 of them had wires; global route overflow 0 tracks on 0 gcell edges
    final: 0 router violations, 0 wiring faults, 0 antenna violations

The ECO's final DEF has the same md5 (3d5d64141ab7a5b28fa6401be3de59ee) in
the main build, in the clean checkout, and after the chain clock lookup was
changed in commit 9ed7734, so the ECO repeats exactly. Sign-off counts 189
cells added, 0 moved, removed or resized, and 261 nets rerouted (the 240
touched nets and their neighbours that the router moved). The fill is not
compared by the frozen check, so its exceptions list only the new cells.

Timing before (1.0, run 11/13) and after (1.1, run 13), sign-off's own
figures with extracted parasitics:

====== ====== ============= ============= ============= =============
mode   corner setup 1.0     setup 1.1     hold 1.0      hold 1.1
====== ====== ============= ============= ============= =============
func   slow   +0.251        +0.251        +0.303        +0.240
func   typ    +2.653        +2.649        +0.190        +0.152
func   fast   +2.970        +2.968        +0.101        +0.099
shift  slow   +1.334        +1.240        +0.303        +0.240
shift  typ    +3.613        +3.591        +0.190        +0.151
shift  fast   +4.835        +4.822        +0.101        +0.099
====== ====== ============= ============= ============= =============

The worst setup path stays the 1.0 add-compare-select recursion. The worst
hold path of 1.1 in every mode and corner is the scan link from
``u_branch_metric.tent_decision_q[7]`` through two link buffers into
``u_reg_file.rx_count[16]``, whose clock comes one buffer late. In shift
mode at the slow corner the worst setup path is now the held address into
``read_data[8]`` through the version patch (+1.240 ns, a constraint of 7.5 ns
by ``set_max_delay``). ``runs/08_worst_paths.txt`` lists the worst paths of
each mode and corner.

Global route: 0 tracks over before and after the ECO. The headroom report on
the ECO's placement, with all wires removed, gives 1, 3, 16 and 70 tracks
over at a further 0, 5, 10 and 15% capacity cut, against 1, 1, 15 and 108 for
1.0 after the tree. The two are not taken at the same stage (the 1.0 figure
has no routing repair cells), so they show that the ECO used no noticeable
headroom, not a gain.

Sign-off (run 13)
-----------------

In a fresh clone of commit a091511 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` signed off 1.0 on the rebuilt base and then
1.1::

    SIGNOFF PASS thp_codec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 40 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 39 of 13615 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS thp_codec-rx_count: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the figures of both configurations to ``runs/signoff.csv``;
those of 1.0 did not change. Our own checks on the 1.1 layout all passed: the
scan flush through the eight chains (565 x6, 564, 104 flops), the four-state
reset check on the synthesized and final netlists, the RX_COUNT wrap test,
and the clock report (SRAM input hold at least 0.121 ns at the fast corner;
the new branch 2.244 to 2.530 ns at the slow corner with 80 ps worst slew,
0.901 to 1.022 ns and 36 ps at the fast one). The RTL check's random share was
39 of 13,519 points for 1.0 in this run, where release 1.0's run 09 had 139.
The figures of the bench (931.1 Mb/s, latencies 3 and 265) are those of 1.0,
on the RTL and on the 1.1 final netlist.

Release 1.1 (run 14)
--------------------

The clean checkout of run 13 was then brought to commit cd6fee2, whose
changes since a091511 touch only the headroom report, the picture, the ECO's
chain clock lookup (same DEF) and the documents. On the same build, ``make
release`` ran the whole sign-off command on the ECO's configuration with
``--release``::

    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS thp_codec-rx_count: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of run 13 and ``record`` found them within 2% of
``runs/signoff.csv``. Run 13 ran DRC on the same GDS with the extra rules and
found no marker; density was not checked. ``signoff/pending`` is empty.

``make handoff`` then wrote the views of 1.1 into ``build/handoff/1.1`` and
checked them: the SDC of both modes read with no warning, every view read
back, and the Liberty views in a wrapper agreed with sign-off's port timing
within 12 ps at every port group, mode and corner (the check allows 20 ps).
``make handoff HANDOFF_RELEASE=1.0`` did the same for 1.0 within 15 ps.

Not run or weak
---------------

- The wrap of RX_COUNT is simulated on the RTL only, by
  ``tb/thp_rx_count_wrap_tb.sv`` (``make rx-count-wrap``), which preloads the
  count by a force; sign-off's bench may not reach inside the design. Sign-off's
  mutants and coverage do not see that testbench, and the bench runs count to
  about 4,000, so a fault in bits 12 to 31 shows only there. Its bad twin
  (bit 31 never set, ``make rx-count-wrap-bad``) failed as it must.
- When RX_EN is set while symbols arrive, the bench cannot tell from the
  outputs on which edge it took effect, so it carries an allowed offset in
  the model's count (up to about 75 symbols over the 32 toggles of ``modes``)
  until a read after RX_EN is cleared pins it. Reads in that window are checked
  against a range, not one value.
- The worst hold slack of 1.1 is +0.099 ns, on a new scan link, against the
  repair's aim of 0.1 ns; sign-off's limit is 0.
- The headroom reports of 1.0 and 1.1 are taken at different stages.
- The sign-off ``rtl`` check rests on random cycles for 39 of 13,615 points;
  equivalence is checked with scan held off, and the new chain links rest on
  the scan flush.
- The four mutant survivors of 1.0 survive again; none lies in the new logic.
