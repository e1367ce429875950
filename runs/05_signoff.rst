Run 05: full sign-off of the routed layout
==========================================

The flow of commit 13e3459 was taken from synthesis to the merged GDS and the
whole sign-off command was run on it with ``--record``, which wrote
``runs/signoff.csv``. Every check passed::

    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS thp_codec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the first sign-off run (run 04), the configuration now lists the
ignored write-data bits and the crossings with their reasons, the ports are
buffered before placement, and the macro halo is 2.5 um.

====================================== ============== ==============
figure                                 run 04         run 05
====================================== ============== ==============
checks failed                          5              0
setup slack, slow corner (ns)          +0.306         +0.107
hold slack, fast corner (ns)           +0.096         +0.097
static IR drop                         ideal supplies 0.33% (3.99 mV)
DRC markers                            1              0
cell area (um2)                        580,920        581,399
====================================== ============== ==============

Run 04 fed the grid over every supply pin. Run 05 feeds it only at the 95
``VDD`` and 80 ``VSS`` points where the chip's TopMetal2 straps cross, as the
integration notes state.

The project's own checks of the final netlist were run after it:
``make scan-shift reset-xcheck SCAN_CHECKPOINT=build/flow/final.odb`` passed
(eight chains flushed with no wrong bit, and no output unknown after reset in
the synthesized and final netlists), and their bad inputs failed as they
should.

What rests on less than a proof: the ``rtl`` check compares 139 of 13,519
points by 20,000 random cycles, and equivalence is checked with scan held off.
The mutant check left four survivors that we believe no port can show: bit 19
of a subset's branch metric (a subset minimum never reaches 2^19), an idle
bank's memory enable, the LMS pass flag after the last tap (the snapshot has
shifted to zeros by then) and the missing reset of ``square_valid`` (reloaded
at the first clock edge of any functional reset). The SRAMs are black boxes to
DRC and LVS.
