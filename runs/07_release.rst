Run 10: release 1.0
===================

Release 1.0 is the layout of commit ca66162. In a fresh clone of that commit
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` (run 09,
``06_closure.rst``) was followed on the same build by ``make release``, which
runs the whole sign-off command with ``--release``, and by ``make handoff``.
The release run gave::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS thp_codec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run 09, since both read the same build, and the
``record`` check found them within 2% of ``runs/signoff.csv``. Nothing stands
in ``signoff/pending``. The release run's DRC left out the kit's extra rules
for a design of this size. Run 09 checked the same GDS without that limit and
found no marker, though it also notes that density was not checked.

Hand-off
--------

``make handoff`` wrote the views listed in the integration notes and checked
them::

    thp_codec.lef: macro thp_codec, class BLOCK, 1496.64 x 997.92 um, 159 signal pins, 2 supply pins (VDD VSS)
    thp_codec_func_slow.lib: 1 cells (thp_codec), 159 pins
    thp_codec_shift_fast.lib: 1 cells (thp_codec), 159 pins
    views read back with no fault
    antenna gate area: 89 inputs, 0.0000 to 1.4508 um2, 12 of them meet no cell
    antenna diffusion area: 70 pins, 0.6324 to 0.7086 um2
    diodes on port nets: 0 ()
    sdc check passed: func
    sdc check passed: shift
    views check passed: func slow, 12 port group checks within 20 ps of sign-off
    views check passed: func fast, 12 port group checks within 20 ps of sign-off
    views check passed: shift slow, 16 port group checks within 20 ps of sign-off
    views check passed: shift fast, 16 port group checks within 20 ps of sign-off

The SPEF of each corner is one nominal extraction with the technology LEF's
via resistance and the capacitance scaled by 1.12 (slow) or 0.88 (fast), as
sign-off scales its own, and each Liberty view was written in a session of its
own from its corner's SPEF. The largest difference between a view and
sign-off at any port group was 15 ps (east outputs, setup, shift mode, slow
corner). The clean clone ran the check with a bound of 40 ps, which the
previous layout had needed because of its long clock-pin wire. The bound was
then set to 20 ps, and ``make handoff`` with it passed on the same layout and
sign-off run. The SDC of each mode read in the open timer with no warning and
held every constraint of sign-off's own reading at each corner, with only the
reference registers differing. The bad inputs in ``tests/cases``
(``views_budget.tcl``, ``views_lost_arc.tcl``, ``views_sdc_helper.sdc``) made
the checks fail.

What was not run
----------------

- The views check compares group worst slacks, not each port, and does not
  cover the resets or the typical corner.
- No timing of the block inside a chip was run, and no chip-level antenna
  check. The pin antenna values come from the cells on each port net.
- The SRAMs stay black boxes to DRC and LVS.
