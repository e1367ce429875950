Runs
====

One row per run that decided something. WNS and hold are at the slow corner in
the functional mode unless a fast figure is given, overflow is global-route
tracks over capacity, DRC counts router violations (and sign-off DRC markers
where that run was made), and area is standard-cell area without the SRAMs.

==== ============ ================ ========== ======== ================ ========== ============= =========== =======================
run  commit       stage reached    WNS (ns)   TNS (ns) hold (ns)        overflow   DRC           area (um2)  record
==== ============ ================ ========== ======== ================ ========== ============= =========== =======================
01   69d4d17      synthesis, L=4-8 n/a        n/a      n/a              n/a        n/a           466,406     `01_tap_count.rst`
02   69d4d17 L=6  placement        -0.335     -0.335   -0.678           not run    n/a           604,458     `02_first_placement.rst`
02   69d4d17 L=6  placement        +0.277     0        -0.700           2,332      n/a           605,000     `02_first_placement.rst`
03   69d4d17      placement        +0.009     0        -0.729           25         n/a           546,769     `03_floorplan_rework.rst`
03   caeb2bf      placement        +0.189     0        -0.715           0          n/a           547,658     `03_floorplan_rework.rst`
04   pre-caeb2bf  routed, sign-off +0.325     0        +0.250 / -0.076  0          0 / 1 marker  580,920     `04_first_route.rst`
05   caeb2bf      routed, GDS      +0.218     0        +0.299 / +0.101  0          0             581,399     `04_first_route.rst`
06   13e3459      sign-off PASS    +0.107     0        +0.302 / +0.097  0          0 / 0 markers 581,399     `05_signoff.rst`
07   f832d80 try  placement        -0.334     -1.240   -0.720           12         n/a           558,619     `06_closure.rst`
08   f832d80      sign-off PASS    +0.225     0        +0.235 / +0.098  0          0 / 0 markers 582,836     `06_closure.rst`
09   ca66162      sign-off PASS,   +0.251     0        +0.303 / +0.101  0          0 / 0 markers 587,172     `06_closure.rst`
                  clean checkout
10   ca66162      release 1.0      +0.251     0        +0.303 / +0.101  0          0 / 0 markers 587,172     `07_release.rst`
11   7c2d3dc      1.0 base rebuilt +0.251     0        +0.303 / +0.101  0          0 / 0 markers 587,172     `08_eco_rx_count.rst`
                  sign-off PASS
12   pre-4acc56b  1.1 ECO trials,  +0.012 to  0        +0.099 fast      0          0             n/a         `08_eco_rx_count.rst`
                  timing sign-off  +0.251
13   a091511      sign-off PASS    +0.251     0        +0.240 / +0.099  0          0 / 0 markers 590,928     `08_eco_rx_count.rst`
                  1.0 and 1.1,
                  clean checkout
14   cd6fee2      release 1.1      +0.251     0        +0.240 / +0.099  0          0 / 0 markers 590,928     `08_eco_rx_count.rst`
15   8d98f14 to   1.2 ECO trials   +0.253     0        +0.227 / +0.095  0          0 / 0 markers 616,180     `09_spares.rst`
     2676f66      and checks,
                  sign-off of 1.2
16   ee6a0be,     sign-off PASS    +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `09_spares.rst`
     2676f66      1.0, 1.1 and
     for 1.2      1.2, clean
                  checkout
17   2676f66      release 1.2,     +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `09_spares.rst`
                  views,
                  rehearsal
18   50c8147 to   1.3 change and   +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `10_rx_lost.rst`
     9fc72de      checks, working
                  build
19   9fc72de      sign-off PASS    +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `10_rx_lost.rst`
                  1.0 to 1.3,
                  clean checkout
20   9fc72de      release 1.3,     +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `10_rx_lost.rst`
                  views, masks
21   8f778a9      1.0 to 1.3       as run 19  0        as run 19        0          0             616,185     `11_g150_prep.rst`
                  rebuilt with
                  the settings,
                  working build
22   05c2acf      2.0 trial at     +0.278     0        +0.170 / +0.101  0          not run       595,236     `11_g150_prep.rst`
                  6.666 ns, tree   (shift     (shift
                  and global       -0.535)    -13.134)
                  route
23   79505f2      bench at four    n/a        n/a      n/a              n/a        n/a           n/a         `11_g150_prep.rst`
                  periods,
                  mutants
24   79505f2      sign-off PASS    +0.253     0        +0.212 / +0.090  0          0 / 0 markers 616,185     `11_g150_prep.rst`
                  1.0 to 1.3,
                  clean checkout
25   e6231ae to   2.0 layouts,     +0.291     0        +0.261 / +0.101  0          0             627,708     `12_g150.rst`
     2b3e99a      routed, GDS      (shift
                                   +1.471)
26   0cc0728 to   2.0 sign-off     +0.233     0        +0.256 / +0.030  0          0             627,708     `12_g150.rst`
     2b3e99a      checks, own
                  checks
27   2b3e99a      sign-off PASS    +0.233     0        +0.256 / +0.030  0          0 / 0 markers 627,708     `12_g150.rst`
                  1.0 to 2.0,
                  clean checkout
28   2ccc097 to   3.0 floorplans,  +0.416     0        +0.412 / +0.190  1 to 42 at   0             642,287     `13_compact.rst`
     264c76b      routed, GDS      (shift                               the tree; 3
                                   +1.649)                              in route
29   264c76b      3.0 sign-off     +0.324     0        +0.496 / +0.184  3            0 / 0 markers 642,287     `13_compact.rst`
                  PASS, working
                  build, own checks
30   5c9a9a7      sign-off PASS    +0.324     0        +0.496 / +0.184  3            0 / 0 markers 642,287     `13_compact.rst`
                  1.0 to 3.0,
                  clean checkout
31   fb44454      held reset in    +0.324     0        +0.481 / +0.165  0 in the     0 / 0 markers 642,287     `14_reset_assert.rst`
                  1.3, 2.0, 3.0,                                        change
                  sign-off PASS,
                  working build
32   2576bbc      sign-off PASS    +0.324     0        +0.481 / +0.165  0 in the     0 / 0 markers 642,287     `14_reset_assert.rst`
                  1.0 to 3.0,                                           change
                  clean checkout
==== ============ ================ ========== ======== ================ ========== ============= =========== =======================

Run 01 gives the area at five taps. Runs 02 to 05 and 07 read timing in the
flow with its own extraction; runs 06 and 08 to 10 are the sign-off command's
own reading. Run 07 padded the add-compare-select cells and was dropped. Run
09 was made from a fresh clone with an empty build folder and renewed
``signoff.csv``; run 10 is the ``--release`` run on the same build. Run 11
signed off the 1.0 layout rebuilt from the tree as the base of the 1.1 ECO.
Runs 12 are the ECO's trials, judged by sign-off's timing checks alone (the
worst path is the counter's carry up to the last trial). Rows 13 and 14 give
the figures of release 1.1; run 13 also signed off 1.0 again on its base.
Run 15 covers the 1.2 ECO's trials and its checks on the working build,
including a sign-off run of 1.2 that passed every check but ``record``, which
needs a ``--record`` run first. Rows 16 and 17 give the figures of release
1.2; run 16 also signed off 1.0 and 1.1 again on their rebuilt layouts.
Run 18 covers the 1.3 change and its checks on the working build, in
separate ``--only`` runs of sign-off. Rows 19 and 20 give the figures of
release 1.3; run 19 also signed off 1.0, 1.1 and 1.2 again on their rebuilt
layouts.

Runs 21 to 24 prepare the 150 MHz grade. Run 21 rebuilt 1.0 to 1.3 on the
working build with the new settings left unset, and their final DEFs kept
their checksums. Run 22 is a timing trial of the 1.3 RTL at 6.666 ns, read in
the flow after the tree (functional figures; shift mode in parentheses) and
never routed. Run 23 ran sign-off's bench on the 1.3 copy at four periods with
mutants and coverage. Run 24 signed off all four releases again from a fresh
clone without ``--record``; the figures of 1.3 are those of run 19.

Runs 25 to 27 build and sign off release 2.0. Run 25 covers the six layouts
of the grade on the working build, read in the flow after routing (the final
layout's figures). Run 26 is the sign-off of those layouts on the working
build: a ``--release`` run of the third layout, which failed only on the
SRAM bit-mask slew and on the missing record, and runs of the timing,
electrical, clock and frozen checks on the later ones, with the own checks on
the last, and after run 27 the ``--release`` run of the final layout, which
passed. Run 27 signed off all five releases from a fresh clone with
``--record``; the figures of 1.0 to 1.3 are those of run 24, and those of 2.0
the ones in the row.

Runs 28 and 29 build and sign off release 3.0, the compact derivative. Run
28 covers the floorplans tried, A to M, on the working build, read in the
flow (the kept layout's figures after routing; overflow is that of the
global route after the tree, from the first floorplan to the last, and of the
route stage). Run 29 is the sign-off of layout M on the same build with
``--record``, the own checks, the hand-off and the ``--release`` run. Run
30 signed off all six releases from a fresh clone of 5c9a9a7 with an empty
build folder and the locked files beside it, with ``--record``, then ran
``--release`` for 3.0 on that build; every figure equals the one recorded
before, so ``signoff.csv`` did not change. The row gives 3.0's figures. Run 30
also covers a trial of delay leaves for the early port registers of 3.0 on the
working build, which was not kept.

Run 31 puts the held symbol reset into releases 1.3, 2.0 and 3.0 as a
metal-only change on each routed database, on the working build of fb44454
after the machine was replaced: every stage from synthesis ran again, and the
final DEFs of 1.0 to 1.2 and the bases of 1.3 (the loss flag's change), 2.0
and 3.0 kept their checksums. It signs the three releases off with
``--record``, which renews their rows of ``signoff.csv``, and runs their own
checks, hand-offs and rehearsals. The row gives 3.0's figures; the overflow is
that of the change's incremental global route. The run also covers a new 2.0
layout from the changed RTL, which was not kept.

Run 32 signed off all six releases from a fresh clone of 2576bbc with an
empty build folder and the locked files beside it, with ``--record``; every
final DEF and every recorded figure equals that of run 31. On that build
``--release`` passed for 1.3, 2.0 and 3.0. The row gives 3.0's figures.
