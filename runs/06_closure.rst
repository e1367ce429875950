Run 06: closure at the frozen outline
=====================================

The locked limits now hold the outline as a goal on ``die_area_um2``
(1,493,500 to 1,493,550 um2), and the project's copy was brought up to date.
The RTL and the outline did not change. The layout did: reading the views and
the congestion of the signed-off layout of commit 13e3459 showed port wires
inside the block, a clock root far from its pin and a global route with
almost no headroom. The fixes are below. Commit ca66162 was then taken from a
fresh clone with an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thp_codec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it passed: the flush of all
eight chains and the four-state reset check on the final netlist, the clock
report and the headroom report.

Layout changes
--------------

============================================= ================ ================
figure                                        13e3459 (run 06) ca66162 (run 09)
============================================= ================ ================
setup slack, slow, func / shift (ns)          +0.107 / +0.109  +0.251 / +1.334
hold slack, slow / fast (ns)                  +0.302 / +0.097  +0.303 / +0.101
farthest first cell from a signal pin (um)    1,052 (payload)  23.5 (clocks)
``sym_clk`` pin to its first buffer (um)      61               23.5
global route, tracks over at 5% / 10% cut     2 / 50           1 / 15
static IR drop                                0.33% (3.99 mV)  0.33% (3.93 mV)
power (mW)                                    71.56            71.72
cell area (um2)                               581,399          587,172
DRC markers, router violations                0, 0             0, 0
============================================= ================ ================

- Port buffers. The placer had pulled the payload inputs' buffers up to
  1.05 mm in from their west pins, next to the encoder's input registers, and
  ``rx_sym_valid`` met its first cell 519 um in. The chip's driver then drove
  that wire (0.17 to 0.21 pF per pin, with antenna diodes on it). The buffers
  now move to their pins after global placement. ``scan_en`` had no port
  buffer at all, because the one added with the floorplan lost its loads when
  the scan flops joined the port net. It is now added after the scan swap.
- Clock pins. With the new placement the tree builder put the symbol clock's
  root 0.89 mm from its pin. A ``sg13g2_buf_16`` at each clock pin now drives
  that wire, so the chip sees one cell input on each clock pin.
- Dead clock cells. Five leaf buffers were left without loads when the SRAM
  clock pins moved up their trees. They are removed.
- Via resistance in the flow. The platform's wire values leave a tenth of the
  technology LEF's via resistance in the database, and the flow extracted with
  it after routing, so its repair and reports were optimistic. Extraction now
  puts the LEF's values back, as sign-off does.

Routing margin
--------------

``make route-margin`` routes the tree's checkpoint again globally and reports
two things. The first is the tracks over capacity when every layer's capacity
is cut by a further 5, 10 and 15%, split by placement region and direction.
The second is the usage of each layer by region from the congestion map (a
gcell's figure counts the share held back for the detailed router as used,
so 100% is a gcell filled to the global router's capacity).

On the layout of 13e3459 a 5% cut overflowed by 2 tracks (north band
horizontal, receive column vertical) and a 10% cut by 50, 24 of them vertical
in the receive column. The worst gcells sat in two places:

- Where the east-west wires north of the stack cross the supply straps just
  above it (x = 432 and 1,001 um). Each rail under a strap carries a via stack
  to TopMetal1, which takes horizontal tracks at every row. A lane of four
  rows without rails now runs along the top of the stack, so those crossings
  have no via stacks.
- Beside the stack's east end in the receive column, on the add-compare-select
  unit's own state-metric wiring. A trial that padded its cells by one site
  spread them but lost 0.2 ns of setup at placement and overflowed by 12
  tracks there, so it was dropped. This region is what the next change would
  have to address.

Moving the clock buffers then overflowed by one track at the stack's west
edge, where the read words turn north and south. The west lane grew from 55
to 80 um, which the west strip (25% full) can spare.

Usage after the tree, commit ca66162 (13e3459 in brackets), for the two
regions that the congestion map showed hot:

======= ================= ================= ====================== ======================
layer   west, mean        west, at capacity receive, mean          receive, at capacity
======= ================= ================= ====================== ======================
Metal2  87.7% (86.4%)     21.9% (20.5%)     87.8% (87.7%)          30.7% (29.7%)
Metal3  75.6% (74.6%)     6.3% (6.3%)       81.0% (81.3%)          19.3% (20.7%)
Metal4  65.9% (63.1%)     5.0% (2.4%)       47.2% (49.1%)          0.0% (0.4%)
Metal5  29.3% (29.4%)     0.2% (0.0%)       26.4% (27.8%)          0.0% (0.0%)
======= ================= ================= ====================== ======================

Every layer has some gcell at 100% in both regions, and Metal2 and Metal3 are
filled to capacity in a fifth to a third of the receive column's gcells. The
headroom is in Metal4 and Metal5. The report's own untimed route of the final
checkpoint overflows by one track at the stack's west edge, where the flow's
timing-driven route of the same checkpoint had none, and a 10% cut gives 15
tracks over (north band 10, receive column 4, west strip 1), against 50
before. A later ECO of a few dozen cells has room, but a change that adds
wires across the stack's west edge or in the receive column may need another
pass.

Clock trees
-----------

``make clock-report`` with sign-off's parasitics, late arrivals with the
derates (both modes give the same figures):

========= ====== ========== ============== ============== ==========
clock     corner registers  least (ns)     greatest (ns)  skew (ns)
========= ====== ========== ============== ============== ==========
sym_clk   slow   3,922      1.514          1.879          0.365
sym_clk   fast   3,922      0.634          0.800          0.165
ctl_clk   slow   104        0.398          0.408          0.010
ctl_clk   fast   104        0.177          0.184          0.006
========= ====== ========== ============== ============== ==========

=========== ================ ================ ===================
SRAM bank   A_CLK, slow/fast lead, slow/fast  input hold, slow/fast
            (ns)             (ns)             (ns)
=========== ================ ================ ===================
0           1.274 / 0.549    0.465 / 0.171    0.366 / 0.163
1           1.202 / 0.498    0.473 / 0.206    0.303 / 0.130
2           1.204 / 0.499    0.472 / 0.205    0.338 / 0.121
3           1.272 / 0.549    0.419 / 0.169    0.357 / 0.153
4           1.118 / 0.511    0.568 / 0.206    0.369 / 0.140
=========== ================ ================ ===================

The lead is the mean clock arrival at the SRAM's channel registers (the 65
that launch its inputs and the 57 that capture its outputs) less its
``A_CLK`` arrival. The symbol clock's skew of 0.365 ns at the slow corner lies
between the earliest registers and the tap banks' farthest ones. The port
registers, which the budgets count from, sit within 0.066 ns of their mean
arrival (sign-off's ``port_skew_ns``).

Finding R10 holds: every SRAM input keeps at least the repair's 0.1 ns of
hold slack at the fast corner, where the margin is smallest.

Worst paths
-----------

``scripts/worst_paths.py`` wrote ``runs/06_worst_paths.txt`` from sign-off's
timing reports: the worst setup and hold path of each mode and corner, with
start, end, stages, slowest cells and slack.

The worst setup path at the slow corner is the add-compare-select recursion,
from one state metric to the next through 44 cells, all small AOI and OAI
gates of the compare and select, with little wire. More margin would come
first from a useful-skew step on the state-metric registers and from
upsizing along this chain, both without touching the RTL. After that, the
comparison would have to be rebuilt with a carry-select or a normalized
metric, which is an RTL change. In shift mode the worst setup path is the
direct symbol reset that ``scan_mode`` selects, a bounded path of 7.5 ns
(+1.334 ns). The worst hold paths at the fast corner are scan paths into a
flop's ``SCD`` pin (+0.102 ns) and, in shift mode, ``scan_in[4]`` into its
first flop (+0.101 ns), both at the repair's margin.

Latencies on the final netlist
------------------------------

The bench fails on any latency other than 3 and 265 cycles, and sign-off's
gate-level runs of the final netlist printed in each of the four starts of
the workload run (``gatesim/final/run.test=workload.*.log``)::

    FIGURE tx_payload_mbps 931.1
    FIGURE rx_payload_mbps 931.1
    FIGURE tx_latency_cycles 3
    FIGURE rx_latency_cycles 265

Mutants
-------

Five runs of the mutant check on the same sources (two on a quiet machine,
two under a load of 17 on 15 cores, one final), compared with three stored
runs, changed exactly one verdict: mutant 0 (``u_precoder.x_tap2_imag``
never reset) was proved equivalent once and set aside in the other runs.
Both outcomes replace the mutant by a new draw, so the figures stayed at 28
of 30 and 18 of 20 in all eight runs. The cause is the check's own CPU limit
on its proofs (15 s), which the strict proof of mutant 0 needs 10 to 13 s
of. The worst flip that a slower machine could give makes mutant 0 a
survivor, 27 of 30 (90%) against the bar of 85%, so CI cannot fail on it. The
bench is far from its own limits (the longest run takes 3.9 s against a limit
of 17 s or more), and nothing in it would change the flips. The ``run``
column of ``mutants.csv`` changes more often, because load reorders the
shortest runs, which is cosmetic.

No port sequence shows any of the four survivors, so no test was added. Each
was run on a scratch bench beside a hand-mutated copy through all eleven
runs, comparing every output at every edge of both clocks, and no output
differed. That harness did fail on a mutant that the bench catches.

- Bit 19 of subset 7's first distance (branch metrics). A distance has bit
  19 set only when both rail errors are exactly -512, which happens only in
  16-QAM. Subset 7 compares classes (1, 2) and (3, 0), which then lie 512
  apart on each rail, so the other candidate is 0 and wins. A k-induction
  proof of the front end and branch metrics against the mutant passes, and
  fails when bit 12 is stuck instead.
- Bank 3's memory enable stuck at 1. The write enable is unchanged, so the
  mutant adds reads only. A read word is used only under a select, and the
  real design reads at the same edges, except in the two cycles after a reset
  when the merge select names bank 3 ahead of the enables. Those cycles feed
  the decode of a block whose output is masked, because ``block_enabled`` is
  still clear. A proof was tried and gave no answer in 1,400 s.
- The LMS pass flag held after the last tap. After a pass the snapshot holds
  only zeros, so every extra cycle adds e x 0 = 0, and a pass start or a clear
  restores flag, index and snapshot. A k-induction proof of the updater passes,
  and fails at step 14 when the snapshot no longer shifts in zeros.
- ``square_valid`` without reset. In functional mode the reset synchronizer
  loads the cleared valid at two clock edges. Only a reset without a clock
  edge in scan mode leaves it set, and the one extra valid then carries zero
  errors into cleared metrics, and its only trace is a flag in block 0, which
  is never output after a reset.

The four stay listed as survivors.

What was not run or remains open
--------------------------------

- The sign-off ``rtl`` check still rests on 20,000 random cycles for 139 of
  13,519 compare points, and equivalence is checked with scan held off.
- The routing headroom is about 5% of capacity, with the receive column's
  vertical tracks and the north band the first to overflow.
- Survivors (b) and (d) rest on the argument and the side-by-side runs, not
  on a proof.
