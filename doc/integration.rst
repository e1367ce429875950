Integration notes
=================

``thp_codec`` is delivered as a hard macro with its GDS, an abstract LEF, Liberty
views at the slow and fast corners, the final netlist, its parasitics and the
constraints of both modes. This page says what the chip has to provide around
it.

Outline and pins
----------------

The block is a rectangle 1.5 times as wide as it is tall. It sits in the slot
between the framer (west) and the demodulator front end (east).

============= =============================================================
edge          pins
============= =============================================================
west          ``tx_pld_*`` in the north band, ``rx_pld_*`` next to the SRAM
              stack
east          ``tx_sym_*`` in the north band, ``rx_sym_*`` in the receive
              column
south         ``reg_*``, ``scan_*``, clocks and resets
============= =============================================================

Signal pins and wires use Metal1 to Metal5 only. TopMetal2 belongs to the
chip and carries nothing of the block.

Timing at the boundary
----------------------

Port budgets hold at the slow corner (1.08 V, 125 C) with 5% on-chip
variation. They count from the mean clock arrival at the block's registers,
so the chip's clock tree should deliver ``sym_clk`` and ``ctl_clk`` to the
pins with that in mind.

================ ====================== ====================================
ports            budget outside         reason
================ ====================== ====================================
``tx_pld_*``,    3.8 ns in and out      framer a few hundred microns away
``rx_pld_*``
``tx_sym_*``,    3.0 ns in and out      front end abutting
``rx_sym_*``
``reg_*``        9 ns in and out        register port on the 20 ns clock
every port,      9 ns                   scan shift at 25 MHz
shift mode
================ ====================== ====================================

The two clocks are asynchronous. The resets may be asserted at any time and
must stay low for at least 200 ns (``sym_rst_n``) and 80 ns (``ctl_rst_n``)
with both clocks running, except in scan mode, where a reset acts directly.

Power
-----

The block's supply pins are its TopMetal1 straps: 19 for ``VDD`` and 20 for
``VSS``, 2.2 um wide, vertical, at a pitch of 75.6 um per net. The SRAMs'
array supply is tied to ``VDD`` inside the block. The chip must cross these
straps with its TopMetal2 straps and drop vias at every crossing. The static
IR analysis assumes horizontal TopMetal2 straps at a pitch of 200 um per net,
``VDD`` at y = 100, 300, 500, 700 and 900 um and ``VSS`` at y = 200, 400,
600 and 800 um from the block's lower edge, and feeds the grid only at those
crossings (``scripts/power_sources.py`` writes the feed points). The block
keeps its own static drop within 3% per rail, which is the whole limit of the
specification. A chip whose grid drops more above the block must take that
from its own share.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``sym_clk`` and chain 7 on ``ctl_clk``. In shift mode ``scan_en`` and
``scan_mode`` are held high and both clocks run at 40 ns. ``scan_mode`` also
makes both resets act directly on the flops.
