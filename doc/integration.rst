Integration notes
=================

``thp_codec`` is a hard macro of 1,496.64 x 997.92 um that sits between the
framer (west) and the demodulator front end (east). It takes two asynchronous
clocks, ``sym_clk`` at 133 MHz and ``ctl_clk`` at 50 MHz, one supply pair and
a scan interface. The figures on this page come from release 1.0, the routed
layout of the commit that the README names, and its sign-off run, unless they
are marked as those of release 1.1.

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
- The views. ``make handoff`` writes those of 1.1 into ``build/handoff/1.1``,
  and ``make handoff HANDOFF_RELEASE=1.0`` those of 1.0 into
  ``build/handoff``.
- The clock insertion of ``sym_clk``. The counter's gated branch is the
  latest part of the tree (table below). The port registers and their budgets
  are unchanged.

Views
-----

``make handoff`` writes every view from the signed-off database of release
1.1 into ``build/handoff/1.1`` (``HANDOFF_RELEASE=1.0`` gives those of 1.0 in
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
allows 20 ps.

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

========= ======= ====== ========== ============== ============== ==========
clock     release corner registers  least (ns)     greatest (ns)  skew (ns)
========= ======= ====== ========== ============== ============== ==========
sym_clk   1.0     slow   3,922      1.514          1.879          0.365
sym_clk   1.0     fast   3,922      0.634          0.800          0.165
sym_clk   1.1     slow   3,954      1.514          2.530          1.016
sym_clk   1.1     fast   3,954      0.634          1.022          0.387
ctl_clk   both    slow   104        0.398          0.408          0.010
ctl_clk   both    fast   104        0.177          0.184          0.006
========= ======= ====== ========== ============== ============== ==========

In release 1.1 the 32 counter flops hang on a clock gate of their own, whose
branch arrives at 2.244 to 2.530 ns at the slow corner and 0.901 to 1.022 ns
at the fast one, with a worst clock slew of 80 ps (slow). The upper bytes of
the counter are clocked later on purpose, which gives the carry of its
incrementer more time. The rest of the tree and its figures are those of 1.0.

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
same workload, and its static drop is the same 0.33%. The static drop of 0.33% (3.93 mV)
rests on horizontal TopMetal2 straps at a pitch of 200 um per net, ``VDD`` at
y = 100, 300, 500, 700 and 900 um and ``VSS`` at y = 200, 400, 600 and 800 um
from the block's lower edge, with the block fed only at those crossings
(``scripts/power_sources.py`` writes the feed points). The limit of 3% per
rail is the specification's for the whole supply, so a chip whose grid drops
more above the block must take that from its own share.

Resets
------

Both resets are active low and asynchronous in assertion. Each is released
through a two-stage synchronizer in its own clock, and both clocks must run
during a reset. ``sym_rst_n`` must stay low for at least 200 ns and
``ctl_rst_n`` for at least 80 ns. There is no required order between them.

A symbol reset alone clears both datapaths, the register map and the LMS
updater. Output valids go low, symbols in flight are lost, and ``reg_ack``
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
release 1.0, and 565 each but one of 564 in release 1.1. Chain 7 holds 104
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
- Equivalence (sign-off's and the project's own) is checked in functional mode
  with scan held off. Scan shift rests on the flush simulation.
- The power figure rests on the testbench's workload, simulated without cell
  delays (so glitch power is left out), and the kit's Liberty power tables at
  the typical corner. Static drop is with ideal supplies at the assumed feed
  points.
- The slow and fast parasitics are one nominal extraction with scaled
  capacitance, as sign-off uses. The kit ships no separate corner rules.
