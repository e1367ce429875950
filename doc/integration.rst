Integration notes
=================

``thp_codec`` is a hard macro of 1,496.64 x 997.92 um that sits between the
framer (west) and the demodulator front end (east). It takes two asynchronous
clocks, ``sym_clk`` at 133 MHz and ``ctl_clk`` at 50 MHz, one supply pair and
a scan interface. The figures on this page come from release 1.0, the routed
layout of the commit that the README names, and its sign-off run, unless they
are marked as those of release 1.1, 1.2, 1.3, 2.0 or 3.0. Release 2.0 runs
``sym_clk`` at 150 MHz, and release 3.0 is a narrower die for the
cost-reduced chip.

The precoder counts only valid symbols, so every symbol period on the line
must carry one. Gaps in ``tx_sym_valid`` must not reach the line.

Release 3.0
-----------

Release 3.0 is release 1.3 at 133 MHz in the narrower slot of the
cost-reduced, single-link chip: the same RTL, register map, ID (0x54480405),
cycles and latencies, laid out afresh, with the held symbol reset of 1.3 added
to the routed layout from five spares. For the chip this changes:

- The outline. The die is 1,344.00 x 997.92 um, 152.64 um narrower than 1.0
  to 2.0, and the core 1,323.84 x 975.24 um at the same margins.
- The pins. The 159 signal pins keep their edges and their order on every
  edge. West and east pins keep their heights, so the framer and front-end
  wiring stays as it is, and the east pins sit on the new east edge at x =
  1,344.00 um. The 97 south pins keep their order but move west: each lies at
  0.8966 of its 1.3 distance from the core's west edge (10.08 um), on the
  Metal2 track grid, at least 0.96 um apart. ``sym_clk`` moves from x =
  844.32 to 757.92 um and the last south pin, ``scan_in[7]``, from 1,014.24
  to 911.04 um. ``flow/outline_compact.tcl`` lists every pin.
- The supply straps and feed points. The TopMetal1 straps keep the 75.6 um
  pitch of 1.0, so the die has 17 VDD and 18 VSS straps where 1.0 has 19 and
  20. Where the chip's TopMetal2 straps cross them (VDD at y = 100 + 200k um,
  VSS at 200 + 200k um), the block takes 85 VDD and 72 VSS feed points,
  listed in ``signoff/thp_codec.feeds_compact.toml``.
- The Liberty timing. The views in ``build/handoff/3.0`` (``make handoff
  HANDOFF_RELEASE=3.0``) come from the compact's layout and must replace
  those of 1.3. ``sym_clk`` arrives at the registers 1.49 to 1.90 ns after
  the pin at the slow corner and 0.62 to 0.87 ns at the fast one, and the
  port registers lie within 0.204 ns (slow) of their mean, wider than 1.3's
  0.074 ns; the port budgets are those of 1.0.
- The power. Sign-off gives 73.87 mW on the workload at the typical
  corner, against 72.0 mW for 1.3, within the compact's budget of 75 mW.
- The scan chains. They are stitched afresh: chains 0 and 1 hold 566 flops
  (chain 1 with the held reset's flag), chains 2 to 6 hold 565 and chain 7
  (``ctl_clk``) 104. Patterns must be generated from the 3.0 netlist.
- The masks. Every mask is new; ``build/handoff/3.0/mask_list.txt`` compares
  the GDS with 1.3 layer by layer.
- The ID. It reads 0x54480405, as 1.3 and 2.0 do.

The block carries 61 spare islands (1,586 spare and tie cells, five of them
used by the held reset in island ``south_1``) and the revision ties of 1.3.
Four islands planned for the receive column found no
room, so some cells there lie up to 206.8 um from an island, against the
150 um of 1.2 and 2.0; a metal-only change there may need longer wires.

Release 2.0
-----------

Release 2.0 is the 150 MHz grade of release 1.3: the same RTL, register map,
ID (0x54480405), cycles and latencies, laid out afresh for a ``sym_clk`` of
6.666 ns, with the held symbol reset of 1.3 added to the routed layout from
five spares. The die, the core, every pin and the pin order are those of 1.3,
so the chip's top level takes its abstract unchanged, but every mask is new.
For the chip this changes:

- The clock. ``sym_clk`` runs at 150.02 MHz (6.666 ns) and ``ctl_clk`` stays
  at 50 MHz. The port budgets stay those of 1.0 in ns, and the crossings and
  reset inputs are bounded by 6.666 ns. Payload is 1,050.1 Mb/s each way at
  256-QAM.
- The Liberty timing. The views in ``build/handoff/2.0`` (``make handoff
  HANDOFF_RELEASE=2.0``) are timed at 6.666 ns; the chip must use them, not
  those of 1.3. ``sym_clk`` arrives at the registers 1.58 to 2.05 ns after
  the pin at the slow corner and 0.66 to 0.86 ns at the fast one, and the
  port registers lie within 0.094 ns (slow) of their mean.
- The power. Sign-off gives 81.0 mW on the workload at the typical corner,
  against 72.0 mW for 1.3; everything but leakage scales with the clock.
- The scan chains. They are stitched afresh: chains 0 and 1 hold 566 flops
  (chain 1 with the held reset's flag), chains 2 to 6 hold 565 and chain 7
  (``ctl_clk``) 104. The 1.1 links of chains 3 to 6 across the block are gone.
  Patterns must be generated from the 2.0 netlist.
- The masks. Every layer of the GDS is new; ``build/handoff/2.0/mask_list.txt``
  compares it with 1.3 layer by layer, and every base and metal mask up to
  Metal5 differs. TopVia1 and TopMetal1 have the same geometry as in 1.3, but
  belong to the new set. The chip must take the 2.0 GDS and views together.
- The ID. It reads 0x54480405, as 1.3 does, so software tells the grade apart
  by the chip, not by this block.

The block carries 71 spare islands (1,846 spare and tie cells, five of them
used by the held reset in island ``south_1``) and the revision ties of 1.3,
each pair side by side, so 2.0 takes metal-only changes
like 1.2 and 1.3; ``make spare-report`` with ``SPARE_CHECKPOINT=build/g150/final.odb``
gives the stock. The reset inputs reach the flops through planned trees of
6 and 3 levels, whose insertion delay (about 1.0 to 1.7 ns for ``sym_rst_n``
at the slow corner) is within the 6.666 ns bound of shift mode.

Release 1.3
-----------

Release 1.3 adds the sticky status flag RX_LOST at STATUS bit 4, holds the
symbol reset asserted until ``sym_rst_n`` rises, and reads version 0x04 in ID
(0x54480405). It was made on the metal and via layers of
release 1.2 alone, from its spare and revision cells, so the chip keeps the
base masks of 1.2. For the chip this changes:

- The register map. STATUS bit 4 is RX_LOST, set by every symbol presented
  while RX_EN is clear and the symbol domain is out of reset, and cleared by
  writing 1 to bit 4 or by the symbol reset. Software that reads ID can tell
  the releases apart. The interface description gives the cycles.
- The masks. The comparison of the 1.2 and 1.3 GDS layer by layer (``make
  mask-list``) finds eight masks changed: Via1, Metal2, Via2, Metal3, Via3,
  Metal4, Via4 and Metal5. Metal1, TopMetal1, every base layer and every
  marker layer are the same. The list goes with the views as
  ``build/handoff/1.3/mask_list.txt``.
- The scan chains. The loss register joins chain 6, the flag chain 1 and the
  held reset's flag chain 0, so chains 0 and 1 hold 566 flops and chains 2 to
  6 hold 565. Chain 7 still holds 104. The tester's shift for the
  symbol-clock chains grows from 565 to 566 cycles, and the patterns must be
  generated from the 1.3 netlist.
- The views. ``make handoff`` now writes those of 1.3 into
  ``build/handoff/1.3``, and ``HANDOFF_RELEASE=1.2`` gives those of 1.2. The
  netlist names the three flops and twelve gates by their spare names (for
  example ``spare_south_7_flop_1`` for the RX_LOST flag and
  ``spare_south_4_flop_1`` for the held reset's flag), and the GDS has the
  same cells in the same places as 1.2.

The clock trees, the port budgets and the pins are those of 1.2. The loss
register hangs on a leaf of the free-running ``sym_clk`` tree like the other
east input registers, and the port-register skew stays within 0.074 ns. Fifteen
of the 1,742 spare cells are used, in islands ``receive_6``, ``south_7`` and
``south_4``, and ``make spare-report`` gives the stock left in every island.

Release 1.2
-----------

Release 1.2 is the tapeout layout. It reads version 0x03 in ID (0x54480305)
and carries 67 islands of spare cells, so that a later fix can be made in the
metal layers alone. It is an ECO on the routed layout of 1.1, so the outline,
the pins, their order and every 1.1 cell keep their places. For the chip this
changes:

- The register map, in the version field of ID only.
- The layout. 1,767 new cells stand in free sites, where they replace fill:
  1,742 in the spare islands, 16 tie cells for the version field, eight
  read-data gates and one buffer. The two version cells of 1.1 are gone. Every
  layer from the cells up to Metal5 differs from 1.1, so the chip must take the
  1.2 GDS and all the 1.2 views together, never a mix with an earlier release.
- The views. ``make handoff`` now writes those of 1.2 into
  ``build/handoff/1.2``. ``HANDOFF_RELEASE=1.1`` gives those of 1.1 in
  ``build/handoff/1.1`` and ``HANDOFF_RELEASE=1.0`` those of 1.0 in
  ``build/handoff``. The netlist and the GDS contain the spare cells.

The scan chains, the clock trees and the port budgets are those of 1.1. The
spare flops join no chain and no clock tree, since their scan and clock pins
are tied low.

Spare islands
~~~~~~~~~~~~~

Every standard cell lies within 150 um (Manhattan) of the centre of an island
in its own region. The stack's strip and channels count as regions of their
own, since no wire crosses an SRAM below Metal5, so a spare on the far side of
a bank is out of reach. The spare report (``make spare-report``) lists every
island with its centre and cells, and for each the nearest ``sym_clk`` leaf
with room for one more sink. Of the 567 leaves of ``sym_clk``, 290 have room.
None of the 13 leaves of ``ctl_clk`` does, so for the islands of the south
region the report names the nearest branch of that tree with room instead.

=========== ======= ================================ ==============================
region      islands where                            farthest cell from an island
=========== ======= ================================ ==============================
north       19      north band, full width           140.2 um
receive     19      receive column                   144.4 um
south       10      below the stack                  136.0 um
west        5       west strip                       131.7 um
strip       4       rows below bank 0                131.5 um
channel1    5       between banks 1 and 2            130.7 um
channel2    5       between banks 3 and 4            134.1 um
=========== ======= ================================ ==============================

Each island holds the same 26 cells, named
``spare_<region>_<island>_<kind>_<n>`` (for example ``spare_west_2_mux2_1``):

================================================== =========================================
cells                                              use
================================================== =========================================
2 ``sg13g2_inv_2``, 2 ``sg13g2_nand2_2``,          logic
2 ``sg13g2_nor2_2``, ``sg13g2_nand3_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_and2_2``, ``sg13g2_xor2_1``,
``sg13g2_mux2_2``
2 ``sg13g2_buf_4``                                 a new clock leaf and a repeater
2 ``sg13g2_dlygate4sd3_1``                         hold of a new register
2 ``sg13g2_sdfrbpq_1``                             scan flops with reset, on no chain
2 ``sg13g2_antennanp``                             antenna diodes, unconnected
5 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``             every input tied low, the flops'
                                                   RESET_B high
================================================== =========================================

The outputs of the spares are open and every spare and tie is dont_touch. The
spares are not tested, since they are on no scan chain and drive nothing, so
a defect in one shows only once a change puts it to use. Until then they only
leak: 5.2 nW per island and 349 nW for all 67 at the typical corner, from the
kit's Liberty. They take 25,042 um2, 1.7% of the core.

Setting a version bit
~~~~~~~~~~~~~~~~~~~~~

Bit i of the version field (bit 8+i of ID) is the net
``u_reg_file.version[i]``. Beside the read-data register stand its two ties,
``u_reg_file.u_revision.g_bit[i].u_high`` (``sg13g2_tiehi``, output L_HI) and
``u_reg_file.u_revision.g_bit[i].u_low`` (``sg13g2_tielo``, output L_LO). The
net is connected to the tie of the bit's value and the other tie's output is
open. In release 1.2 bits 0 and 1 hang on ``u_high`` and bits 2 to 7 on
``u_low``. A bit is changed by moving the net's Metal1 and Metal2 connection
from the output of one tie of the pair to the other. Version 0x04, for
example, moves bits 0 and 1 to ``u_low`` and bit 2 to ``u_high``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on release 1.2 that needs new masks for the metal layers only follows
these steps (``eco/metal_edit.tcl`` holds the procedures for them):

1. Start from the routed 1.2 database, with its final DEF for the comparison
   at the end.
2. List the pins of ordinary cells that the change must move, as named cuts
   (``metal_cut``): for example the input of a register that takes a new term,
   or the SCD pin behind a spare flop put into a scan chain. Each cut has its
   reason.
3. Reconnect pins of spare and tie cells, and the listed pins. The script
   stops on any other pin of a cell that is not dont_touch, reports every pin
   it moves, and fails at the end on a listed cut that it did not make. It
   writes the spares it used, with their functions, to ``used_spares.txt``.
   No cell is added, moved, removed or resized, fill and diodes included, and
   diode insertion is never run. The script records every cell with its master
   and place at the start, compares them after each route and stops on any
   difference.
4. Inside an incremental global route, remove the wires of every touched net
   and route them globally again, with no overflow.
5. Route the touched nets in detail on Metal2 to Metal5.
6. Check antennas. Where a long route breaks the rule, the router moves part
   of it to another layer, or the net takes a spare diode of the nearest
   island and is routed again.
7. Run the router's check, which must find no violation.
8. Write the final database and the GDS with the flow's final stage, which
   adds no cell.
9. Count the cells of the final database against the start, and time the
   changed paths and the whole design, extracted, in both modes at both
   corners, on the final database and on the start. No slack may be
   negative, no pin may exceed the kit's slew, capacitance or fanout limits,
   and no touched net may have more than 8 loads.
10. Run the spare report with the list of used spares, and sign-off's frozen
    check against the final DEF of 1.2 with the base layers kept, beside its
    routing and antenna checks. The frozen check leaves out cells with no
    connection, so a tie that gains its connection counts as an added cell
    and the other one as removed. Unchanged base layers are what show that
    the change is metal-only. A spare flop that takes a clock counts as a new
    sink of the clock tree, which the configuration lists with its reason.

``make metal-rehearsal`` runs four such edits (``eco/metal_rehearsal.tcl``)
on a scratch copy of release 1.2 in ``build/metal_rehearsal``. It clocks a
spare flop through its island's buffer from the nearest free-running
``sym_clk`` leaf with room and feeds it through the island's delay cell, puts
that flop into the nearest scan link with one named cut, routes a net about
300 um into a spare gate, and moves one version bit to the other tie of its
pair (``METAL_VERSION_BIT``, 0 by default). Its configuration
(``signoff/thp_codec_metal_rehearsal.toml``) is the model for a real change.
In run 18 it changed no cell, made its one cut (the SCD pin of
``u_precoder.x_out_i[5]``), held at least 0.142 ns of hold on the new paths,
left no antenna violation on the long route, and passed the frozen check with
the base layers kept (12 nets rerouted). ``make metal-cut-bad`` moves an
unlisted pin of an ordinary cell and passes only when the script stops on it.
Release 1.3 was the first real change made by these steps.

Release 1.1
-----------

Release 1.1 adds the receive symbol count RX_COUNT at address 0x08 and reads
version 0x02 in ID (0x54480205). It is an ECO on the routed layout of 1.0, so
the outline, the pins, their order and every 1.0 cell keep their places. For
the chip this changes:

- The register map, as the interface description gives it. Software that
  reads ID can tell the releases apart.
- The scan chains. Chains 0 to 6 now hold 565 flops each, except one of 564,
  and chain 7 still holds 104. The tester's shift for the symbol-clock chains
  grows from 561 to 565 cycles.
- The layout. The 189 new cells stand in free sites, where they replace fill,
  all in the south region but five scan-link buffers in the receive column,
  and 240 nets got new wires. Every layer from the cells up to Metal5
  differs from 1.0 there. The chip must take the 1.1 GDS
  and all the 1.1 views together, never a mix with 1.0.
- The views. ``make handoff HANDOFF_RELEASE=1.1`` writes those of 1.1 into
  ``build/handoff/1.1``, and ``HANDOFF_RELEASE=1.0`` those of 1.0 into
  ``build/handoff``.
- The clock insertion of ``sym_clk``. The counter's gated branch is the
  latest part of the tree (table below). The port registers and their budgets
  are unchanged.

Views
-----

``make handoff`` writes every view from the signed-off database of release
1.2 into ``build/handoff/1.2`` (``HANDOFF_RELEASE=1.1`` gives those of 1.1 in
``build/handoff/1.1`` and ``HANDOFF_RELEASE=1.0`` those of 1.0 in
``build/handoff``). The timing views come in two modes: ``func`` for normal
operation and ``shift`` for scan shift with ``scan_en`` and ``scan_mode``
high.

============================== ============================================================
view                           content
============================== ============================================================
``thp_codec.gds``              layout, merged with the standard cells; the SRAMs are the
                               kit's own cells
``thp_codec.lef``              abstract with pins, obstructions and pin antenna values
``thp_codec.v``                final netlist, with the scan chains and without fill
``thp_codec_func_slow.lib``    functional mode, 1.08 V 125 C, maximum RC
``thp_codec_func_fast.lib``    functional mode, 1.32 V -40 C, minimum RC
``thp_codec_shift_slow.lib``   scan shift, 1.08 V 125 C, maximum RC
``thp_codec_shift_fast.lib``   scan shift, 1.32 V -40 C, minimum RC
``thp_codec_slow.spef``        parasitics, maximum RC (nominal extraction, capacitance x 1.12)
``thp_codec_fast.spef``        parasitics, minimum RC (nominal extraction, capacitance x 0.88)
``thp_codec_func.sdc``         block constraints, functional mode
``thp_codec_shift.sdc``        block constraints, scan shift
============================== ============================================================

A chip timed with the block as a black box uses the Liberty view of the mode
and corner. A chip timed flat uses the netlist with the SPEF of the corner and
the block's SDC of the mode for the paths inside the block. The SDC files read
in a plain timer with the views alone: every value is written out, every
exception keeps its reason as a comment, and the port budgets count from one
register of each clock (``-reference_pin``) that lies near the mean clock
arrival at both corners.

The Liberty views were checked against the layout by timing them in a
wrapper with the budgets, drivers and loads of the specification. The worst
setup and hold slack of each port group (west, east, register port, scan)
agreed with sign-off's timing of the routed layout within 12 ps for release
1.1 and 15 ps for release 1.0, in both modes at both corners, and the check
allows 20 ps. The views of release 1.2 take the same check when they are
built.

Outline and pins
----------------

Signal pins are on Metal3 (west and east edges) and Metal2 (south edge). The
supply pins are the TopMetal1 straps. Signals inside the block use Metal2 to
Metal5, and the chip may route over the block on TopMetal2 only. Every signal
pin that the block uses meets one buffer within 24 um of the edge, so the
chip's driver sees one cell input and almost no wire of the block.

======== ================= ====== ====================== =======================================
edge     pins              layer  position (um)          notes
======== ================= ====== ====================== =======================================
west     ``tx_pld_*``      Metal3 y 787.50 to 920.22     payload in, north band
west     ``rx_pld_*``      Metal3 y 633.78 to 661.50     decoded payload out, beside the SRAMs
east     ``tx_sym_*``      Metal3 y 805.14 to 941.22     precoded symbols out
east     ``rx_sym_*``      Metal3 y 41.58 to 223.86      equalized symbols in
south    ``reg_*``         Metal2 x 379.68 to 543.84     register port (``reg_wdata`` spreads
                                                         from x 10.08 to 1,003.68)
south    ``scan_*``        Metal2 x 367.20 to 1,014.24   ``scan_in`` at x 1,004.64 to 1,014.24,
                                                         ``scan_out`` at x 593.76 to 600.48
south    clocks, resets    Metal2 x 361.44 to 844.32     ``sym_clk`` at x 844.32, ``ctl_clk`` at
                                                         x 494.88
======== ================= ====== ====================== =======================================

Clocks
------

Each clock has its own tree inside the block. The chip's tree should reach
``sym_clk`` and ``ctl_clk`` with its own balanced latency and count the
block's insertion delay below as part of its skew budget. The port budgets
count from the mean arrival at the block's registers, so a chip that meets
the block's pins with zero skew against its own registers gets the budgets
that the table in the interface description gives. The figures are late
arrivals with the 5% derate at the block's register clock pins, from
``make clock-report`` with sign-off's parasitics:

========= ======== ====== ========== ============== ============== ==============
clock     release  corner registers  least (ns)     greatest (ns)  skew (ns)
========= ======== ====== ========== ============== ============== ==============
sym_clk   1.0      slow   3,922      1.514          1.879          0.365
sym_clk   1.0      fast   3,922      0.634          0.800          0.165
sym_clk   1.1      slow   3,954      1.514          2.530          1.016
sym_clk   1.1      fast   3,954      0.634          1.022          0.387
sym_clk   1.2      slow   3,954      1.515          2.560          1.045
sym_clk   1.2      fast   3,954      0.634          1.031          0.397
ctl_clk   1.0, 1.1 slow   104        0.398          0.408          0.010
ctl_clk   1.0, 1.1 fast   104        0.177          0.184          0.006
========= ======== ====== ========== ============== ============== ==============

In release 1.1 the 32 counter flops hang on a clock gate of their own, whose
branch arrives at 2.244 to 2.530 ns at the slow corner and 0.901 to 1.022 ns
at the fast one, with a worst clock slew of 80 ps (slow). This branch stretches
the range of ``sym_clk`` from 1.514 to 1.879 ns in release 1.0 to 1.514 to
2.530 ns (slow). Its upper bytes are clocked late on purpose: the leaf of bits
16 to 23 is fed through one more buffer and that of bits 24 to 31 through two,
which gives the carry through the incrementer, about 30 gates long, more time.
The rest of the tree and its figures are those of 1.0. Release 1.2 adds no
register to either tree, since the spare flops' clock pins are tied low. The
router of the 1.2 ECO moved part of the wire of the branch net
``clkbuf_5_7__f_sym_clk`` next to the read-data register (37.4 fF against
32.6 fF), so the counter's branch arrives up to 30 ps later than in 1.1, at
2.269 to 2.560 ns (slow) and 0.910 to 1.031 ns (fast) in run 16. The ``ctl_clk`` figures of 1.2 are
within 1 ps of those above.

Each clock pin drives one ``sg13g2_buf_16`` next to the pin, which starts the
block's tree. The SRAM clock pins are taken from earlier points of the tree,
0.42 to 0.57 ns ahead of their channel registers at the slow corner and 0.17
to 0.21 ns at the fast one. The worst hold slack at an SRAM input is 0.121 ns
(fast corner), against the 0.1 ns margin that the report demands. Both modes
give the same figures, since scan shift uses the same trees.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and vertical,
19 for ``VDD`` and 20 for ``VSS`` at a pitch of 75.6 um per net. The SRAMs'
array supply is tied to ``VDD`` inside the block. The chip must cross these
straps with its TopMetal2 straps and drop vias at every crossing.

Sign-off's power figure is 71.7 mW at the typical corner (1.20 V, 25 C) and
the signed-off period, over the workload run of the testbench: 4,000 payload
words of 256-QAM at one word per cycle, with the transmit output looped back
into the receive input and the LMS updater running (35.7 us). The SRAMs take
25.5 mW of it and the clock trees 8.3 mW. Release 1.1 reads 71.9 mW on the
same workload, and its static drop is the same 0.33%. Release 1.2 reads
71.9 mW (run 16), of which its spare cells' leakage is 349 nW.

The static drop of 0.33% (3.93 mV) rests on horizontal TopMetal2 straps at a
pitch of 200 um per net, ``VDD`` at y = 100, 300, 500, 700 and 900 um and
``VSS`` at y = 200, 400, 600 and 800 um from the block's lower edge, with the
block fed only at those crossings (``scripts/power_sources.py`` writes the feed
points). The limit of 3% per
rail is the specification's for the whole supply, so a chip whose grid drops
more above the block must take that from its own share.

Resets
------

Both resets are active low and asynchronous in assertion. Each is released
through a two-stage synchronizer in its own clock, and both clocks must run
during a reset. ``sym_rst_n`` must stay low for at least 200 ns and
``ctl_rst_n`` for at least 80 ns. There is no required order between them.

A symbol reset alone clears both datapaths, the register map and the LMS
updater. From release 1.3 on, once it has asserted it stays asserted until
``sym_rst_n`` rises, however soon after the end of another reset it falls. Output valids go low, symbols in flight are lost, and ``reg_ack``
stays low until the symbol domain is out of reset. A register request pending
at that moment is carried out once the reset ends. A control reset alone
clears the control side of the register port and drops its request. A write
in flight takes effect at most once, and ``reg_ack`` and ``reg_rdata`` change
only at ``ctl_clk`` edges. The interface description gives the outcome of
every case.

Scan
----

The block has full scan in eight chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold 560 or 561 flops each on ``sym_clk`` in
release 1.0, 565 each but one of 564 in releases 1.1 and 1.2, and 566 in
chains 0 and 1 and 565 in the others in release 1.3. The spare flops of
release 1.2 are on no chain (134 in 1.2, 131 in 1.3, where three of them
became the loss register, the RX_LOST flag and the held reset's flag and
joined chains 6, 1 and 0). Chain 7 holds 104
flops on ``ctl_clk``, so no chain crosses a clock domain and
there is no lock-up latch. Shift is timed with both clocks at 40 ns and a port
budget of 9 ns on every pin. ``make scan-shift`` flushes a pattern through
every chain of the final netlist.

In shift mode ``scan_en`` and ``scan_mode`` are high. ``scan_en`` is the test
enable of every clock gate, so all gated registers shift. ``scan_mode`` makes
each reset synchronizer pass its reset pin straight through, so a reset acts
at once, also with the clocks stopped, and the symbol reset then skips the
control side's hold. In functional operation both pins must be held low.

SRAM pins
---------

The five SRAMs are the kit's 64x64 single-port macro with BIST. Inside the
block every BIST input is tied low (BIST off), the read enable is tied high,
and ``A_DLY`` is tied high as the datasheet asks. None of these pins reaches
the block's boundary, so the SRAMs can be tested only through the datapath.

Antennas
--------

The abstract gives each signal pin its antenna values from the cells on the
port net. Inputs carry the ``ANTENNAGATEAREA`` of their port buffer (0.109 to
0.213 um2, 0.725 um2 at ``sym_rst_n`` and 1.451 um2 at each clock pin), and
outputs the ``ANTENNADIFFAREA``
of theirs (0.632 to 0.709 um2). The twelve ``reg_wdata`` bits that no register
reads carry a gate area of 0. No port net has a diode inside the block. The
chip's antenna check must count its own wire into each pin against these
values, and place a diode near the pin where the ratio needs one.

What was not checked
--------------------

- The SRAMs are black boxes to DRC and LVS. Their timing rests on the kit's
  Liberty, and their behaviour in simulation on the kit's model.
- The sign-off check of the final netlist against the RTL proves most points,
  but some rest on 20,000 random cycles: 139 of 13,519 in the release 1.0 run,
  and 39 of 13,615 in the clean-checkout run of release 1.1.
- The wrap of RX_COUNT from 2^32-1 to 0 was simulated on the RTL only, by a
  testbench that preloads the count. The gate-level runs count to about
  4,000.
- The spare cells of release 1.2 are not tested, by scan or otherwise, since
  they are on no chain and their outputs are open. In release 1.3 the fifteen
  used spares are, by the scan chains and the gate simulation, and the other
  1,727 are not.
- The timing of the 1.3 change before and after in its own report uses the
  layout tool's extraction. Sign-off times the result with its own.
- Equivalence (sign-off's and the project's own) is checked in functional mode
  with scan held off. Scan shift rests on the flush simulation.
- The power figure rests on the testbench's workload, simulated without cell
  delays (so glitch power is left out), and the kit's Liberty power tables at
  the typical corner. Static drop is with ideal supplies at the assumed feed
  points.
- The slow and fast parasitics are one nominal extraction with scaled
  capacitance, as sign-off uses. The kit ships no separate corner rules.
- The crossing of ``sym_rst_n`` into the held reset's flag is listed with its
  reason and not proved by sign-off's crossing check. The testbench's
  ``reset_window`` run sweeps the pin's edges over both clocks, but it sees an
  early release of the symbol domain only when that release lasts about eight
  ``sym_clk`` edges, long enough for a taken word to reach ``tx_sym_valid``.
