Runs 28 to 30: release 3.0, the compact derivative
==================================================

Release 3.0 is the 1.3 RTL at 7.518 ns in a die of 1,344.00 x 997.92 um.
Run 28 covers the floorplans and layouts tried on the working build (commits
2ccc097 and 264c76b), run 29 the sign-off and own checks of the layout kept,
on the same build, and run 30 the sign-off of all six releases from a clean
checkout of 5c9a9a7, with a trial on the working build that was not kept.

Sources, lock and configuration (run 28)
----------------------------------------

The locked compact limits were copied in unchanged, and ``signoff lock``
passes. ``make compact-rtl-check`` found the 21 RTL files byte for byte those
of the 1.3 copy, and ``make compact-rtl-check-bad`` failed on a copy with one
comment line added. The ``[power]`` feed points moved from the shared settings
into ``signoff/thp_codec.feeds_1.0.toml``, equal to the old table, and
``signoff/thp_codec.feeds_compact.toml`` (85 VDD and 72 VSS points, the 18
beyond the compact's east edge gone). ``signoff validate`` passed on all eight
configurations, and ``--only ir`` gave 0.328% on 1.0 and 0.373% on 2.0, the
recorded figures. A configuration that includes both feed files fails
validation, since included tables add up.

Floorplans tried (run 28)
-------------------------

Each try ran the whole flow, synthesis included, to the tree. The figures
are the tracks over the adjusted capacity of the global route after the tree
at cuts of 0, 5, 10 and 15% (``route-margin``), and the route stage's own
global route after its repair.

==== ============================================ =================== ================================================
try  change                                       over at 0/5/10/15%  result and cause
==== ============================================ =================== ================================================
A    north band at 56% (226.80 um), receive L at   30/378/1,834/4,484  placement check: south 70.9% against 70%
     63%                                                              (the L's lower part took 395 um of it)
B    north band at 60%                            42/249/1,828/4,108  route 28 over. Vertical edges at x 1,015 to
                                                                      1,230 um, y 273 to 330 um: the metric buses
                                                                      and the survivor write buses climb from the
                                                                      L's lower part and bank 0's strip through the
                                                                      319 um column beside the stack
B1   metric buses on Metal4 and Metal5 (465 nets) 27 at 0%
B2   survivor write buses too (57 nets)           18/306/1,745/4,305
B3   cell density capped at 50% where the two     1,040/1,477/3,012/  dropped: the cells piled up just above the
     parts join                                   7,393               capped band
B4   B2 with Metal2 held back at 0.55, not 0.65   13/29/386/2,475     route 8 over
B5   east lane 36 um, hold margin 0.19 ns         18/36/258/1,684     route 27 over, at the east end of bank 0's
                                                                      strip where the write buses turn north
C    north band at 58%, east lane down beside     9/9/68/1,924        route 17 over. Horizontal edges at x 244.8
     bank 0's strip                                                   um beside bank 0's strip: its 64 read words
                                                                      run west along the strip into a fuller south
                                                                      region
C1   west lane down beside the strip too          22/35/167/1,869     dropped; on its tree Metal2 and Metal3 at
                                                                      0.45 gave 8/2/97/283, and 200 router
                                                                      rounds changed nothing
C2   C with Metal2 and Metal3 at 0.45             5/12/50/236         route 13 over, at the same corner
D    north 60%, receive 65% (wider south)         6/11/64/151         route 15 over, at both west corners of the
                                                                      stack; Metal2 and Metal3 at 0.40 on its
                                                                      tree: route 9
E    the placer aims at 90% of capacity           11/9/59/137         route 14 over; the receive column is clean,
                                                                      all overflow at the stack's west corners
F    north 58%, receive 65%, Metal2 and Metal3    2/6/17/120          route 10 over: bank 0's read words at x
     at 0.40                                                          244.8 um
G    read words on Metal4 and Metal5, a turn      1/8/12/69           route 6 over, the read words just east of
     lane of 36 um at the strip's west end                            the turn lane and above the north lane
H    turn lane 72 um, 6 rows deep                 10/16/29/82         route 13 over: the bottleneck moved east
                                                                      with the lane's edge; dropped
I    G, router without slack weights              1/8/12/69           route 1, 1 after repair, 3 after the full
                                                                      route again
J    north 56%, receive 66%                       10/12/21/77         route 9 over; dropped
K    G with I's router, repair on global routes   1/8/12/69           route 3 over, on edges with free tracks,
     at a hold margin of 0.1 ns                                       left to the detailed router: 0 violations
L    K with the three glitch misses at double     1/8/12/69           as K; the glitch check found one more net at
     spacing                                                          20.2%
M    L with that net at double spacing too        1/8/12/69           as K; the layout kept (DEF 407b9a31)
==== ============================================ =================== ================================================

Try G (and I to M, from the same tree) has the headroom that 2.0 lacked (2.0: 0/1/73/263), but the
route stage's repair and full route again leave 1 to 3 tracks at the
stack's corners in every try that reached it, and the tries that moved a
corner's demand moved the overflow with it. The plan's bar of no overflow
before detailed routing is therefore missed: the compact leaves at most 8
tracks, on edges that all keep free tracks, to the detailed router, which
ended with 0 violations. The regions of M:

================ ============================ =========== ========= ======== ========
region           size (um)                    cells (um2) planned   placed   final
================ ============================ =========== ========= ======== ========
north band       1,323.84 x 219.24             166,720    56.9%     59.9%    65.3%
receive, L       319.04 x 756.00 and           206,481    64.8%     68.2%    76.8%
                 330.88 x 234.36
south            673.92 x 234.36                92,072    58.3%     62.0%    70.2%
west strip       as 1.0                         28,662    24.9%     27.2%    30.7%
stack channels   as 1.0                         32,659    27.7%     36.5%    40.6%
================ ============================ =========== ========= ======== ========

Islands (run 28)
----------------

The island stage planned 65 islands. The receive column at 76.8% left no
window of up to 300 x 200 um with room for the spare flops (16.8 um wide,
the longest free stretch 17.28 um) of four of its 19 islands, so they are
left out and listed. The plan also needed wider windows in the north band
and islands closer than 60 um to each other there. 61 islands carry 1,586
spare cells; the farthest cells of the north, south and receive regions are
161.3, 157.3 and 206.8 um from an island, beyond the rule of 150 um. The 16
revision pairs abut (centres 1.92 um apart).

Layout M was built twice, in two build folders, with the same global route
(route DEF 0b09de51 in both), so the flow repeats with the thread count
pinned at 8.

Extra trial, not kept: holding the port registers to their mean once more on
the layout tool's extraction after the islands moved 9 of 60 registers but
left the farthest 0.206 ns from the mean (0.214 ns without it), since no leaf
within 150 um of the late transmit and early receive input registers arrives
nearer the mean. The stage was taken out again.

Trial of run 30, not kept: delay leaves for the early port registers. In the
tree stage, after the move to other leaves, each group of receive input
registers still more than 0.06 ns before the mean got a ``sg13g2_buf_2``
beside it, driven by its old leaf, in up to two rounds: 14 buffers for the 17
``u_rx_front.in_symbol_*`` registers. With the layout tool's placement
estimate the port registers then spread from 1.609 to 1.758 ns around a mean
of 1.688 ns, at most 0.079 ns from it, where layout M read 0.201 ns at that
stage. Global route was as before (3 tracks over after the full reroute).
But the island stage then found room for only 14 of the 23 receive islands
and failed: five cells of ``spare_receive_8`` stood outside their region
(DPL-0033 in the placement check). The column's fill leaves no slack for the
14 buffers and their moves, so the change waits for a floorplan with more
room in the receive column, and the stage's failure on a full column is
listed as a weakness of the island stage. The setting was not committed.

Hold margin (run 28)
--------------------

``make hold-gap-g150`` timed hold per endpoint on 2.0's final database with
the flow's extraction and with sign-off's SPEF, reading the constraints again
after the SPEF as sign-off does:

============= ========== ================================= ===== ============ ============
mode, corner  endpoints  largest gap (flow - sign-off)     p99   worst, flow  worst, SPEF
============= ========== ================================= ===== ============ ============
func fast     7,533      +0.135, ``u_tx_encoder.input_valid`` 0.036 +0.101    +0.100
shift fast    7,474      +0.135, same endpoint              0.036 +0.101      +0.030
func slow     987        +0.015                             0.013 +0.261      +0.256
shift slow    993        +0.015                             0.013 +0.180      +0.174
============= ========== ================================= ===== ============ ============

Every gap over 0.05 ns is on a path from an input port. The constraints pick
the register whose clock arrival counts as the ports' reference when they are
read: the flow reads them before any parasitics, sign-off after its SPEF, so
the two pick different registers. Register paths differ by at most 0.045 ns.
The compact's repair margin is 0.05 + 0.135, rounded up to 0.19 ns, in the
tree stage and after detailed routing; the repair on global routes keeps
0.1 ns, since the overflow check follows it. On the compact the flow read
+0.190 ns at the fast corner and sign-off +0.184 ns.

Crosstalk (runs 28 and 29)
--------------------------

``make glitch-check`` on sign-off's fast extraction (peak share of the supply,
all aggressors together; enables of clock gates listed, not held):

===================================== ======= =========== ======================================
layout                                nets    over 20%    worst
===================================== ======= =========== ======================================
2.0 (``make glitch-g150``)            1,790   2           ``spare_north_19_high_1`` and
                                                          ``spare_north_12_high_1``, 20.8%
                                                          (ties of spare flops' reset pins);
                                                          reset tree at most 12.3%, clock
                                                          trees at most 13.5%
compact K, without spacing            1,766   3           ``spare_north_5_low_4`` 36.2%, then
                                                          25.7% and 23.4% (ties of spare flops'
                                                          clock pins)
compact L, those three spaced         1,766   1           ``spare_north_10_high_1`` 20.2%
compact M, all four spaced            1,766   0           19.9% (a tie); reset trees at most
                                                          10.8%, clock trees at most 5.4%
===================================== ======= =========== ======================================

The spacing took the three clock-pin ties from 36.2, 25.7 and 23.4% to 0.3%
or less. The check failed on K, the compact without the rule, and fails on
``glitch-check-bad`` (a reset tree net with ten times its coupling, 36.0%) and
``glitch-check-missing-bad`` (one net's parasitics removed). The 2.0 repair
warning of 0.63 to 0.70 of the supply on two upper reset-tree nets is not
confirmed on sign-off's extraction: 12.3% and 0.0%. The two misses of 2.0 stay
open for 2.0.

Sign-off and own checks (run 29)
--------------------------------

``signoff run signoff/thp_codec_compact.toml --record`` on layout M::

    PASS  frozen       1 of 1 items passed
    PASS  drc          3 of 3 items passed, 2226 s
    PASS  slack        39 of 39 items passed
    SIGNOFF PASS thp_codec-compact: 30 passed; not applicable: rebuilt, levels, faults, record

================================= ================ ======================================
figure                            limit            3.0 (run 29)
================================= ================ ======================================
die                               1,344.00 x       1,344.00 x 997.92 um, 1,341,204 um2
                                  997.92 um
setup, slow, func / shift         positive         +0.324 / +1.216 ns
hold, fast and slow, both modes   +0.05 ns         +0.184 ns fast (both modes),
                                                   +0.496 ns slow
power, workload, typical          75.0 mW          73.87 mW
IR drop                           3%               0.39% (4.72 mV)
DRC, LVS, antennas                clean            0 markers, clean, pass
bench, RTL and gatesim            931 Mb/s, 5, 268 931.1 Mb/s each way, 3 and 265 cycles
equiv, mutants, coverage          proved, 26/30    proved, 28 of 30 and 18 of 20, 100%
pin order against 1.3             kept             frozen check passes
cells                             62,000           32,400 synthesized, 42,055 placed
================================= ================ ======================================

With that record committed, ``make release-3.0`` on the same build gave::

    SIGNOFF PASS thp_codec-compact: 31 passed; not applicable: rebuilt, levels, faults

Own checks on M with sign-off's extraction:

- Scan flush through all eight chains (566, 565 six times, 104) and the
  four-state reset check pass.
- Clock report: FAIL. SRAM input hold 0.201 ns fast (margin 0.1), clock slew
  0.113 ns, but the port-register skew of ``sym_clk`` is 0.204 ns at the slow
  corner (``u_tx_encoder.input_data[3]``) against 0.150 ns, 0.141 ns at the
  fast one.
- Route headroom of the final layout: 1, 5, 15 and 89 tracks at 0, 5, 10 and
  15%.
- Spare report: FAIL on coverage, as above.
- Reset trees: the symbol reset 6 levels, 683 buffers, 3,952 loads,
  insertion 1.064 to 1.681 ns, shift recovery +1.723 ns; the control reset 3
  levels, 21 buffers.
- Glitch check: pass.
- Setup by path group (slow, sign-off's extraction): first-tap loop +0.540,
  R2 update +0.569, add-compare-select +0.323, SRAM read +1.750, LMS +0.403,
  the rest +0.475 ns. No group is under +0.1 ns.

Power by unit, the project's estimate at the typical corner with placement
wires (``make compact-power``), beside 1.3's from run 25:

==================== ========= =========
unit                 1.3 (mW)  3.0 (mW)
==================== ========= =========
SRAMs (survivor)     29.66     29.60
precoder             13.97     14.19
clock trees          7.23      7.65
branch metrics       7.13      7.17
add-compare-select   6.20      6.26
LMS                  3.39      3.38
top level            3.46      5.08
the rest             2.95      2.88
total, raw           73.99     76.21
total, calibrated    71.95     74.1
==================== ========= =========

The top level grows by the hold cells of the 0.19 ns margin and the repair
buffers of the denser die. Sign-off's 73.87 mW meets the 75 mW goal by 1.5%.

Hand-off and rehearsal (run 29)
-------------------------------

``make handoff HANDOFF_RELEASE=3.0`` wrote the views into
``build/handoff/3.0``. The views check agrees with sign-off within 14.6 ps at
every port group, mode and corner (20 ps allowed). ``make compact-lef-check``
found 1.3's 159 signal pins on the same edges in the same order, the west and
east ones at the same heights, with 17 VDD and 18 VSS straps where 1.3 has 19
and 20; ``compact-lef-check-bad`` failed on ``rx_sym_i[0]`` off its height and
on ``sym_clk`` out of order. The mask list against 1.3 found all 16 masks new
and all 16 different (TopMetal1 and TopVia1 too, since the straps moved).

``make compact-rehearsal`` made a metal-only change on a copy of the
compact with 4 spares and one named cut: 13 nets rerouted (12 by sign-off's
count), 0 cells added, removed, resized or moved, 0 router violations, and
sign-off's frozen, routing and antenna checks pass against the compact's DEF.
Its spare report fails only on the coverage gaps above.

Sign-off of the six releases (run 30)
-------------------------------------

A fresh clone of 5c9a9a7, with an empty build folder and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 21:22 to 00:55 in
a shell that exported only the paths of the tools and the kit. It rebuilt
every level and gave SIGNOFF PASS for all six releases, the ``lock`` check
compared and passed in each:

======= ====== ======== ========== ========= ========== ============
release passed DEF      setup (ns) hold (ns) power (mW) mutants
======= ====== ======== ========== ========= ========== ============
1.0     29     9f25fd45 +0.251     +0.101    71.7       27/30, 18/20
1.1     30     3d5d6414 +0.251     +0.099    71.9       28/30, 18/20
1.2     30     fcf5bfda +0.253     +0.090    71.9       28/30, 18/20
1.3     30     e5aeb7e4 +0.253     +0.090    72.0       28/30, 18/20
2.0     30     54ea2ece +0.233     +0.030    81.0       28/30, 18/20
3.0     30     407b9a31 +0.324     +0.184    73.9       28/30, 18/20
======= ====== ======== ========== ========= ========== ============

The five earlier DEFs kept their checksums and 3.0's is that of layout M.
Every recorded figure came out equal to the one in ``runs/signoff.csv``, so
the ``--record`` run left the file unchanged. 1.0's mutant count was 27 of
30 this time (limit 26), as seen once before on a loaded machine.

``make signoff`` itself ended with an error, as it must while the item is
open: the compact's clock report fails on the port-register skew (0.204 ns at
the slow corner, the same figures as in run 29), which stopped the compact's
own checks after the scan flush, the four-state reset check and the clock
report. The rest were run one by one on the same build: route headroom 1, 5,
15 and 89 tracks at 0, 5, 10 and 15%; the spare report fails on the same
coverage (206.8, 161.3, 157.3 um); groups, reset trees and the glitch check
(1,766 nets, worst 19.9%) pass with run 29's figures. ``make glitch-g150``
fails as before on the two tie nets of 2.0 at 20.8%. The own checks of 1.0 to
2.0 in the chain passed: scan flush and four-state reset on each, the clock
report, the route headroom, the RX_COUNT wrap bench of 1.1 and the spare
reports of 1.2, 1.3 and 2.0.

``make release-3.0`` on that build then gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thp_codec-compact: 31 passed; not applicable: rebuilt, levels, faults

On the same build, ``make handoff HANDOFF_RELEASE=3.0`` wrote the views
again: they agree with sign-off within 14.6 ps at every port group, mode and
corner, the mask list finds all 16 masks new, and ``compact-lef-check`` finds
1.3's 159 signal pins in order at their heights. ``make compact-rehearsal``
rerouted 13 nets (12 by sign-off's count) with 4 spares and 0 cells added or
moved; frozen, routing and antenna pass, and it ends with the spare report's
failure on the coverage gaps above, as in run 29.

What stays open
---------------

Every check named for 3.0 was run. These were run and miss, and are listed in
``signoff/pending``:

- the port-register skew of the clock report (0.204 ns against 0.150 ns);
- the island coverage in three regions (206.8, 161.3 and 157.3 um against
  150 um);
- the global route's 3 tracks over the adjusted capacity before detailed
  routing;
- on 2.0, the two glitch misses at 20.8%.
