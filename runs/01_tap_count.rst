Run 01: trial synthesis and the tap count
=========================================

We synthesized the full RTL of commit 69d4d17 at the slow corner with
registers kept, once for each tap count, by changing ``TAP_COUNT`` in the
package and nothing else. The counts exclude the five SRAMs, whose area is
252,446 um2 in every case.

==== ======= ============== ============ ===============
L    cells   area (um2)     precoder     LMS updater
==== ======= ============== ============ ===============
4    29,415  430,438        9,329        3,602
5    32,184  466,406        11,620       3,824
6    34,551  499,358        13,804       3,968
8    39,940  571,476        18,502       4,357
==== ======= ============== ============ ===============

A tap costs about 2,200 cells in the precoder and 100 in the LMS updater and
the tap banks. Five taps come nearest the planned 31,000 cells (1,184 over,
against 1,585 under at four), so L is 5. The other units do not depend on L.
At five taps they are:

====================== ======= ============
unit                   cells   area (um2)
====================== ======= ============
add-compare-select     7,996   106,676
branch metrics         4,672   68,875
survivor control       825     29,578
traceback              953     15,952
register file, port    947     18,050
receive front end      297     8,578
payload output         389     4,520
tap banks (two)        402     13,964
encoder, mapper        93      2,529
====================== ======= ============

The add-compare-select unit is 1,000 cells over its plan of 7,000, and the
metric stages are 1,300 under theirs. The whole block is 4% over the planned
cells, within the locked ceiling of 62,000.
