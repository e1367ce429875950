Run 04: first routed layout and first sign-off run
==================================================

The first routed layout (flow of commit caeb2bf before its last fixes) was
taken through a whole sign-off run. The run passed 25 checks and failed five:

::

    FAIL  structure    fail unread_input: 12 unread inputs not listed ...: reg_wdata[10] ...
    FAIL  crossings    fail unlisted/func: 718 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    FAIL  drc          fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
                       (different net) is 1.8 um' at (622.56, 437.25) in thp_codec
    ERROR record       runs/signoff.csv has no row for thp_codec

The unread inputs are write-data bits that no register field uses, and the
crossings are the register-port handshake, its held data and read data, and
the resets. Both are now listed in the sign-off configuration with their
reasons. The scan chains reached their ports after the port buffering, so
``scan_out[7]`` had no buffer; the ports are now buffered before placement and
the scan ports by hand. The NW.b1 marker sat at bank 1's pin edge, where the
SRAM's n-well reaches 0.225 um past the edge and the first channel row,
flipped, has its n-well 0.39 um below the row, 1.685 um apart with a 2 um
halo. The halo is now 2.5 um.

The flow's own first reading of routed timing, +1.28 ns setup and -0.153 ns
hold, came from an extraction without ``-for_timing`` that gave the timer
nothing. With it, the same layout read +0.325 ns and +0.250 ns. Before the
repair was restricted, setup repair shrank and removed the reset tree's
buffers, which it does not time for recovery, and recovery slack fell to
-10.94 ns.

=============================== ============== ==============
figure                          first route    fixed layout
=============================== ============== ==============
setup WNS, slow, func           +0.325 ns      +0.218 ns
hold WNS, slow                  +0.250 ns      +0.299 ns
hold WNS, fast                  -0.076 ns      +0.101 ns
SRAM input hold, fast           -0.076 ns      +0.144 ns
router violations               0              0
sign-off drc markers            1              0
=============================== ============== ==============
