Run 02: first placement at six taps
===================================

The first flow runs took the six-tap RTL (commit 69d4d17 before the tap count
changed) through synthesis, floorplan, scan swap, power grid, global
placement, scan stitching and detailed placement, and timed the result at the
slow corner with ideal clocks and placement parasitics.

=============== ========== ======== ============= ========== =================
run             cells      util.    func WNS ns   hold ns    trial GR overflow
=============== ========== ======== ============= ========== =================
first           39,938     56.8%    -0.335        -0.678     not run
reset delays    39,968     57.0%    +0.222        -0.721     1,089 tracks
clock gates     39,774     56.9%    +0.304        -0.727     1,727 tracks
captures fixed  40,406     57.4%    -1.577        -0.695     2,883 tracks
captures moved  39,799     56.9%    +0.277        -0.700     2,332 tracks
=============== ========== ======== ============= ========== =================

The first run failed the constraint check: the ``sym_rst_n`` port reaches the
data pin of a control-side synchronizer, and without an input delay its
``set_max_delay`` had no start point, so the endpoint was unconstrained. Both
mode constraints now give the reset ports a 0 ns input delay under the bound.

Holding the SRAM capture registers fixed at the macro pins during global
placement made the placer chain about 60 buffers on their reset net
(recovery slack -1.58 ns). Moving them to the pins after global placement
removed that and the 21 capacitance misses on bank 1's outputs, at the cost
of more congestion in the west strip.

The last run meets setup by 0.277 ns, and the path groups show 0.536 ns on the
first-tap loop, 0.505 ns on the R2 update and 0.354 ns on add-compare-select.
Hold is not repaired at this stage, and the SRAM inputs miss it by about
0.7 ns with ideal clocks, as expected from review finding R10.

Two faults are open. About 18% of the core lies outside every region and
stays nearly empty, while the strip west of the SRAM stack is congested
(trial global route 2,332 tracks over). Eight endpoints (the scan outputs) are
unconstrained in the functional mode.
