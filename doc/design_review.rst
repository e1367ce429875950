Design review findings
======================

The plan was checked against the requirements by working concrete cases
through it. Each finding below has its failing case. The fix is in the
specification, and the last column names the testbench run or flow run that
covers it (bench runs are named by their ``+test=`` argument). R1 to R11 come
from the first reading and S1 to S4 from a second one. E1 to E5 and G1 to G6
come from the readings of the plans for releases 1.1 and 1.2, H1 to H4 from
that of release 1.3 and J1 to J5 from that of release 2.0. They have sections
of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Periods counted written symbols, so one idle cycle in 64 stretched a
       period to 65 cycles and the receive latency to 269. When traffic
       stopped, up to 256 decoded symbols stayed in the banks.
     - serious
     - Free-running 64-cycle periods, a word written every cycle with a valid
       flag, metrics and traceback state held on invalid words, merge from
       the best-metric state, output gated per block.
     - ``gaps`` (one gap in 64, 10% random, bursts, a stopping stream; every
       symbol's latency measured), ``workload``
   * - R2
     - Back-to-back register transfers were acknowledged one behind, because
       the input registers still held the old request in the cycle after
       ``reg_ack`` and nothing returned to zero.
     - serious
     - Four-phase handshake. The control side takes no request until the
       synchronized acknowledge is low.
     - ``regs`` (ID, STATUS, write, read back, each next request in the cycle
       after ``reg_ack``)
   * - R3
     - With the acknowledge synchronizer in the symbol reset, ``reg_ack``
       pulsed about 40 ns into a symbol reset with cleared read data.
     - serious
     - The symbol reset is asserted only after the control side has stopped
       acknowledging (see S4). A pending request is repeated after the reset,
       so command registers are idempotent.
     - ``resets`` (each reset at its minimum length, asserted in every symbol
       cycle of a read and of a write, ``reg_ack`` watched throughout),
       ``scan`` (resets with the synchronizers bypassed)
   * - R4
     - The receive logic did not fit east of the SRAM stack: 233,000 um2 for
       about 218,000 um2 of cells, 94% local utilization.
     - serious
     - The receive column takes the whole east end below the north band. The
       register file and LMS updater sit below the stack.
     - floorplan check in CI (utilization per region after global placement)
   * - R5
     - The first-tap loop came to 7.21 ns with derate against 7.29 ns,
       leaving 0.08 ns for wires.
     - serious
     - Only the X copies of taps 1 and 2 and the output register are in the
       loop. Taps 3..L use X1. Carry-select adder on bits 17..8. Registers
       kept in synthesis. The loop is its own path group.
     - placed timing with the loop's path group in every run (runs/),
       precoder unit test of the retimed taps
   * - R6
     - Unsigned radix-4 digits make every negative X wrong: X = -1 with
       H1 = 0.5 gave 130,944 instead of -128.
     - moderate
     - The top digit is signed, with multiples +-H1 and +-2H1.
     - precoder unit test (all 1,024 values of X for three extreme taps and
       random complex taps)
   * - R7
     - A bank switch crosses a synchronizer, so RTL and netlist switch one
       symbol apart and an exact compare fails across the switch.
     - moderate
     - SWITCH_COUNT holds the count of the first X of the new bank, and the
       testbench aligns the model from it.
     - ``banks`` (APPLY swept over every phase in full-rate traffic,
       back-to-back APPLYs, write to the bank in use)
   * - R8
     - The LMS updater needs the extended decision, but bits 11..10 were
       dropped. In 16-QAM y = 1100 wrapped to 76 and the updater used 128
       instead of 1152.
     - moderate
     - Bits 11..10 travel beside the metric stages and the extended decision
       is formed at 12 bits.
     - ``lms`` (1/64 residual interference on tap 1 at full-scale inputs)
   * - R9
     - Gating a datapath by its port strobe froze symbols in flight. A lone
       word never left the transmit pipeline.
     - moderate
     - Every stage has its own valid, and stateful registers are gated by
       their own stage's valid.
     - ``gaps`` (single word, alternate words, one in four; exactly one
       ``tx_sym_valid`` pulse per word, 3 cycles each)
   * - R10
     - SRAM input hold was budgeted on the address alone at small slews. At
       real slews about 650 delay cells are needed on all 65 inputs.
     - moderate
     - The macros are clocked about 0.5 ns ahead of their channel registers,
       and the channels keep rows for delay cells.
     - hold at the SRAM pins in the sign-off timing reports and in
       ``make clock-report`` (lead and hold slack of each SRAM at both
       corners, failing under 0.1 ns), channel utilization in the floorplan
       check
   * - R11
     - Abutted R0 and MX macros break Metal2 spacing in about 1,300 places.
     - moderate
     - Back-to-back macros keep a 2 um gap.
     - macro spacing in the floorplan check, DRC of the merged GDS
   * - S1
     - A symbol reset in the cycle after ``reg_ack`` cleared the acknowledge
       synchronizer at once, so the control side captured the old request
       from its input registers again. Its acknowledge was then taken as the
       next request's, and that request was lost.
     - serious
     - After each ``reg_ack`` the control side blocks capture at the next two
       edges and waits for the synchronized acknowledge low. Its
       synchronizer is reset by ``ctl_rst_n`` only.
     - ``resets`` (symbol reset in the cycle after ``reg_ack`` with the next
       request presented at once)
   * - S2
     - With traffic stopped after bank A was used, APPLY B made A writable,
       but the next symbol still needed H1 of A for the product with the last
       X. Rewriting A changed that symbol.
     - serious
     - A bank is in use while the select, X or X1 names it, and writes to it
       are refused and flagged.
     - ``banks`` (stopped-traffic case)
   * - S3
     - A control reset cleared the held address and data while the symbol
       side could still sample the request high, so a write could land on
       another register.
     - serious
     - The held request registers have no reset and load only through an
       enable that the reset clears. The control side waits for the
       acknowledge low after its reset.
     - ``resets`` (control reset during a write in flight)
   * - S4
     - A symbol reset cleared ``reg_ack`` and ``reg_rdata`` asynchronously
       while the requester sampled them.
     - moderate
     - ``reg_ack`` and ``reg_rdata`` are reset by ``ctl_rst_n`` only. The
       control side sees ``sym_rst_n`` through a synchronizer, stops
       acknowledging, and only then is the symbol reset asserted.
     - ``resets`` (outputs change only at ``ctl_clk`` edges)

No requirement was eased by either reading.

Release 1.1
-----------

Release 1.1 adds the receive symbol count RX_COUNT and is built as an ECO on
the routed 1.0 database. Its plan was read in the same way, with the findings
below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new clock gate driving all 32 counter flops sees about 94 fF plus
       wire. That gives a rise slew near 0.39 ns against the 150 ps limit at
       clock pins, and a fanout of 32 against the kit's limit of 8. The leaf
       that the gate hangs on could already have eight sinks.
     - serious
     - The gate hangs on a leaf with room and drives leaf buffers of its
       own, at most eight flops each. The gate and these buffers are the
       only exceptions to the frozen clock tree.
     - sign-off clock and electrical (fanout) checks on the 1.1 layout, the
       clock report's row for the new branch (slew and skew), all in
       ``make eco-signoff``
   * - E2
     - The new flops are clocked after the gate's delay, while the chain flop
       ahead of them is clocked from a leaf. Without repair the scan-in path
       into them misses hold by about 0.1 ns.
     - serious
     - A repair round for setup and hold on the new and touched paths with
       sign-off's parasitics, and delay cells at the new chain links, in free
       sites only.
     - sign-off hold at the fast corner in both modes on the 1.1 layout, scan
       flush through every chain (``make eco-signoff``)
   * - E3
     - With all 32 new flops on one chain, that chain is 593 long against
       560 and 561. Chain balance fails and the tester's shift time grows.
     - moderate
     - The flops are spread over the seven ``sym_clk`` chains, which end up
       six of 565 and one of 564.
     - chain balance in the floorplan check of the 1.1 database, scan flush
       on the 1.1 netlist, scan figures of the integration notes
   * - E4
     - The 1.0 testbench expects version 0x01 and reads 0 at every address
       that is not listed. It fails the 1.1 design at the first read of ID
       and at 0x08 after any receive symbol, and no test would show a fault
       in the counter.
     - serious
     - The testbench and model changes are part of the patch. The patched
       testbench expects 0x02 and models RX_COUNT from the receive inputs,
       with gaps, RX_EN cleared mid-stream, each reset alone and in
       mid-count, a read in the cycle the count steps, and the wrap. The 1.0
       testbench stays for the sign-off of 1.0.
     - testbench runs on the patched RTL and on the 1.1 netlists (sign-off
       bench and gate simulation of the 1.1 configuration, with the new
       ``counts`` run), mutants in the new logic, and ``make rx-count-wrap``
       for the wrap (RTL only, since its own testbench preloads the count)
   * - E5
     - A gate-level patch kept in the tree would name objects that the 1.0
       build generated, such as leaf clock nets, repair buffers on
       ``rx_in_valid`` and scan and reset buffers. A tool update would break
       it or connect it wrongly, and the project keeps no netlist in the
       tree.
     - moderate
     - The RTL change is a patch applied to a copy. The ECO synthesizes the
       copy at build time and copies the logic that differs into the
       database, finding nets, pins and leaves by the names of registers and
       ports.
     - the ECO from a clean checkout, sign-off equivalence of the 1.1 netlist
       against the patched RTL synthesized, sign-off ``rtl`` check against
       the patched RTL

The reading also worked through these points and found them sound:

- what ``rx_in_valid`` counts, and that it is the valid behind RX_ACTIVE
- a read in the cycle in which the count steps
- a read pending across a symbol reset
- the control reset, which leaves the count alone
- the natural wrap of the counter at 2^32
- address 0x08 reading 0 in release 1.0, which makes the OR patch exact
- the timing of the new nets
- room for the new cells in the south region, away from the receive column
  and the north band
- the inputs that build the 1.0 database, unchanged since the layout commit
  of the release

No requirement was eased.

Release 1.2
-----------

Release 1.2 takes the version field from tie cells and adds spare islands, as
an ECO on the routed 1.1 database. Its plan was read in the same way, with the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A later fix that adds a register clocks a spare flop through its
       island's buffer, one buffer later than the flop that launches its data.
       In release 1.1 such endpoints had -0.035 ns of hold slack before repair
       and needed delay cells, but a metal change can add no cell. One buffer
       per island also cannot be both a new clock leaf and a repeater.
     - serious
     - Two ``sg13g2_buf_4`` and two delay cells in every island. The spare
       report names the nearest clock leaf with room for each island.
     - the metal-only rehearsal (a spare flop clocked through its island's
       buffer, hold closed with the island's delay cell, the frozen check
       with the base layers kept passing)
   * - G2
     - A long new route into a spare input (150 um or more on Metal4 or
       Metal5) breaks the antenna rule. The router would then insert diodes,
       which adds cells and fails the comparison of the base layers.
     - moderate
     - Two ``sg13g2_antennanp`` in every island, left unconnected. A metal
       change connects a spare diode or lets the route change layer, and never
       runs diode insertion.
     - the rehearsal's route of about 300 um into a spare gate, with no
       antenna violation and the base layers unchanged
   * - G3
     - Coverage was measured straight through the SRAM stack. A cell below
       bank 0 in the middle of the stack lies about 141 um from an island in
       channel 1, but about 925 um from it by wire, round the stack.
     - moderate
     - A cell counts only the islands of its own coverage region, and the
       strip and each channel are regions of their own.
     - the spare report on the 1.2 database, and its bad case with the south
       islands removed, which fails
   * - G4
     - The spare flops are scan flops on no chain. The chain tracer stops on
       them and the floorplan check's chain coverage misses, so the ECO stops
       before sign-off.
     - serious
     - Both leave out a ``spare_`` flop only when its D, SCD, SCE and CLK are
       on tie-low nets and its Q is open. They print the count and still fail
       on any other scan flop that is on no chain.
     - scan flush (``make scan-shift``) and floorplan check on the 1.2
       database, and a copy with one more unchained scan flop (named plainly,
       or named as a spare with a load on Q), which fails both
   * - G5
     - The plan had bits 15..8 of the read data synthesized again, but the
       cone extraction of release 1.1 ends each cone at the registers of the
       base design, so the cone was empty. The 1.1 version cells sit on live
       paths: the worst shift-mode setup path of 1.1 runs through them from
       ``held_address[1]`` to ``read_data[8]``, at +1.240 ns against the
       7.5 ns bound of the crossing, and a cone placed without repair in release 1.1 stood at
       -2.77 ns. The ID decode would also have driven 9 loads against the
       limit of 8.
     - serious
     - A change of its own: the two version cells removed, an a21o on bits 9
       to 15 and a mux on bit 8, the decode behind one buffer, and a repair
       round on the D pins of the read-data register.
     - setup and hold of these endpoints before and after the repair in the
       ECO's log, sign-off's slack (shift mode, slow corner), electrical and
       equivalence checks, and ID 0x54480305 read by the testbench on the
       final netlist (gate simulation)
   * - G6
     - Sign-off's frozen check fails an exception pattern that matches no
       change. The new ties and spare gates are neither cells of the start
       nor on a clock net, so patterns for them would fail the check.
     - moderate
     - The exceptions list exactly the changes that the check reports, each
       with its reason: the two removed version cells and the spare flops.
     - the frozen check alone and verbose on the 1.2 configuration, then the
       full sign-off run

The reading also worked through the fill that the islands replace and found
it sound: it needs no exception in the frozen table, where the placement is
kept. One more point was
found while building the change: bit 8 needs a mux rather than an OR, because
the 1.0 read logic returns 1 on that bit during an ID read (G5).

One point is left open. Release 1.1 joined the counter flops to chains 3 to 6
after flops in the receive column, so those links detour 1,052 to 1,895 um to
the south region (1,895 um for chain 6, after
``u_rx_front.class_error_q[25]``). The worst hold path of 1.1 and of 1.2 is
the link of chain 4, from ``u_branch_metric.tent_decision_q[7]`` to
``u_reg_file.rx_count[16]`` (+0.099 ns and +0.090 ns at the fast corner).
Release 1.2 leaves the chains as they are, because stitching them again would
reroute scan nets across the block.

No requirement was eased.

Release 1.3
-----------

Release 1.3 adds the receive loss flag RX_LOST as a change in the metal layers
alone, on the routed 1.2 database. Its plan was read against the requirements,
the register file and receive front-end RTL, the two earlier patches and the
metal-only procedure, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan put RX_LOST at STATUS bit 10, cleared by writing 1 to bit 10.
       No register reads write-data bits 15..10, so synthesis removed their
       held registers and port buffers (``reg_wdata[15:10]`` are listed as
       unread inputs). A write of 0x400 could never clear the flag, and a
       metal change can add neither the two ``ctl_clk`` flops nor their
       buffer and chain links.
     - serious
     - RX_LOST takes STATUS bit 4, cleared by the STATUS write with
       ``held_write_data[4]``, which the tap writes keep.
     - ``+test=regs+lost``, which clears the flag by writing 0x10 to STATUS, on
       the RTL and in sign-off's gate simulation of the final netlist
   * - H2
     - Two edits move pins of ordinary cells: the D pin of ``read_data[4]``
       onto the new term, and the SCD pin behind each spare flop put into a
       chain. The 1.2 procedure moved pins of spare and tie cells only and
       stopped on any other, so the change would stop at its first such edit.
     - serious
     - Named cuts: the change lists each ordinary pin that it moves with its
       reason, the procedure moves only those, reports each, and still stops
       on any other. The rehearsal repeats with one cut.
     - the 1.3 change's report, which lists its three cuts; the rehearsal
       with one cut passing the frozen check with the base layers kept;
       ``make metal-cut-bad``; the scan flush through both new flops
   * - H3
     - A clearing write to STATUS that is pending across a symbol reset is
       carried out again after it. A symbol lost in the first cycle after the
       reset sets RX_LOST, and the repeated write clears it. The interface
       promised that a repeated W1C write clears nothing new, which holds for
       flags that only register accesses set, so a model written from it would
       disagree with the RTL.
     - moderate
     - The specification and the interface give the outcome with its edges
       (a loss at edge E is cleared at E + 2, one at E + 1 or later stays),
       and the model and testbench follow them.
     - ``+test=regs+lost``, a clearing write held across a symbol reset with
       symbols lost in the first cycles after it, on the RTL and on the final
       netlist
   * - H4
     - The loss register is a port register of the east inputs. Clocked
       through an island's buffer it would arrive 0.1 to 0.14 ns after its
       leaf, and could leave the port registers' band of 2% of the period
       around their mean.
     - moderate
     - The loss register takes its clock straight from the nearest
       ``sym_clk`` leaf with room, never through an island's buffer.
     - sign-off's clock check on 1.3, and the port-register skew of 1.3
       against 1.2 in the run record

The reading also settled that every symbol takes exactly one of the two paths
from the same ``rx_enable`` net, also while RX_EN changes in traffic, that the
version moves from 0x03 to 0x04 by bits 0, 1 and 2 through the 1.2 gates of
read-data bits 8 to 10, and that the chains stay within one flop of each other
with the two new flops. Building the change found two more points. The STATUS
read has no decode net of its own in the 1.2 netlist, so the read-data term
uses the STATUS address decode with ``held_write`` inverted, since a write must
load 0. And the nearest leaf with room to the flag at first was a leaf behind
the LMS clock gate, so the script takes only leaves of the free-running tree.

Release 2.0 plan
----------------

Release 2.0 is planned as a 150 MHz speed grade of the 1.3 codec in the same
slot: ``sym_clk`` at 6.666 ns, the 1.3 function, register map, ID, cycles,
outline and pins, and new base masks. Its plan was read against the
requirements, the sign-off command's notes on timing and frozen layouts, the
add-compare-select and precoder RTL, the floorplan script, the functional
constraints, the SRAM Liberty and the 1.3 records, and the 1.3 bench was run
once at 6.666 ns. The findings are below. J1 and J2 are closed by the work
that prepares the grade, and J3 to J5 stay open for the grade itself, with the
figures of the timing trial (run 22) where it bears on them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Sign-off passes the period of the first clock of the design description
       to every bench run. At 6.666 ns the 1.3 bench passed 8 of its 12 runs
       and stopped four on its own rules: ``modes`` seed 2 (the outcome of a
       MODE write could not be predicted), ``regs+lost`` seed 4 and ``banks``
       seed 6 (no ``ctl_clk`` edge in the wanted phase) and ``noise`` seed 8
       (the noise caused no decoding differences). At 20 / 6.666 = 3.0003 the
       ``ctl_clk`` edges drift by about 2 ps a cycle across the ``sym_clk``
       period. A bench locked in that state would make the grade unpassable.
     - serious
     - The bench picks the ``ctl_clk`` period nearest 20 ns whose edges sweep
       the ``sym_clk`` period, and makes every check that depended on the
       period independent of it. No run, seed or check is removed. The grade
       sets its period in the design description and adds no plusarg.
     - sign-off's bench on the 1.3 copy passing all 12 runs at 6.0, 6.666,
       7.0 and 7.518 ns (``make bench-period``), with mutants at 6.666 ns
       catching 28 of 30 and 18 of 20 as at 7.518 ns and coverage at 100%
       (run 23); ``make ci`` runs the 1.3 bench at 6.666 ns; the four releases
       signed off again (run 24)
   * - J2
     - The 1.0 floorplan derives the die from the synthesized cell area, sizes
       the north band from the ratio of north to receive area and places the
       stack and the pins from the band's edge. A few hundred more cells add a
       row to the die, and a few thousand move the band edge and with it the
       ``tx_``, ``rx_sym_`` and ``rx_pld_`` pins, so the grade's frozen check
       on pins and outline would fail.
     - serious
     - A floorplan setting takes the die, the core and every pin from a file
       (``flow/outline_1.0.tcl``, those of 1.0 to 1.3) and sizes only the
       regions and the stack. The north band reaches down past the lowest
       payload-in pin, since the pins no longer follow it. Without the setting
       the flow is unchanged.
     - sign-off's frozen check on the trial, with pins, pin order and outline
       kept against the 1.3 final DEF (run 22), and failing without the
       setting (``make g150-trial-free``); the four releases' final DEFs
       unchanged after the change (runs 21 and 24)
   * - J3
     - The plan described 1.3's add-compare-select as add, then compare in a
       tree. It compares all six pairs at once and selects one-hot, so its
       loop is two 23-bit carry chains in series and the select. The planned
       gain and cells were counted from a structure that does not exist, and
       a tree's decision function would differ from 1.3's ``wins`` equations
       on unreachable metric orders.
     - serious
     - Each comparison's sign is formed from m_i - m_j + b_i - b_j, with the
       12 branch-metric differences registered a stage earlier, so one carry
       chain remains. The ``wins`` equations stay, the metric copies go to
       four, and an added register's proof states its invariant.
     - closed by the grade without the restructuring: the routed grade met
       add-compare-select at sign-off with the unchanged 1.3 unit (runs 25
       and 26), so the fallback was not built
   * - J4
     - With the stack fixed the receive column is about 56% full, Metal2 and
       Metal3 were at capacity in a fifth to a third of its gcells around
       add-compare-select in 1.0, and padding the unit overflowed by 12
       tracks. The west strip's room lies beyond the stack.
     - serious
     - The unit's wiring is planned (metric buses on Metal4 and Metal5,
       branch-metric cells south beside the column, the stack moved west if
       needed), each choice judged by a global route at the grade's outline.
     - closed for the grade, whose RTL is unchanged, so the planned wiring of
       the fallback was not needed. At the tree of the final layout the
       receive column had Metal2 at capacity in 31.3% of its gcells and Metal3
       in 20.0%, with no overflow and 1 track over at a 5% cut (run 25)
   * - J5
     - The plan put the spare islands before the tree. The 1.2 spares are
       dont_touch, flops included, and a dont_touch spare flop stops the tree
       builder.
     - moderate
     - The islands are placed after routing by the 1.2 scripts, or before the
       tree with their flops free until repair is done.
     - closed: the grade places its islands after routing and fill (K1), so
       no spare flop exists while the tree is built; the spare report passes
       on the grade (runs 25 and 26)

Work on J1 found two more points. Near a whole ratio of the clock periods the
``counts`` test could take the wrong ``ctl_clk`` edge as the one that raises
the request inside the design, so it now adds accesses in the narrow phase
where the count of ``sym_clk`` edges in a ``ctl_clk`` period differs. And
mutant 7 (bit 0 of the register port's ``release_count`` stuck at 0) had been
caught only through its effect on the random stream, so the bench now checks
the earliest ``reg_ack`` after the resets are released.

No requirement was eased.

Release 2.0 after the timing trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan was revised after the trial to keep the 1.3 RTL, and read once more
against the requirements, the trial's record, the spare scripts, the sign-off
configurations and the sign-off command's notes. That reading gave K1 to K3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The 1.2 island stage opens the 1.1 database, removes two 1.1 ECO
       cells and creates the revision ties, which a fresh synthesis of the
       1.3 RTL already has, and slots cells only into fill. On a fresh layout
       it stops before any island is placed, and nothing keeps the idle tie
       of a pair beside its partner.
     - high
     - Island placement and the side-by-side placement of each tie pair are
       a stage of the flow on any routed database after fill, with regions
       found by query. The 1.2 build stays as it is.
     - closed: ``eco/islands.tcl`` on the grade, 71 islands, every cell
       within 147.7 um of an island of its region, each pair abutting
       (centres 1.92 um apart); the spare report and a metal-only rehearsal
       pass on the grade; the 1.2 final DEF keeps fcf5bfda (runs 25 to 27).
       On the fresh layout repair also merged five active revision ties into
       others, so the ties are held from detailed placement on
   * - K2
     - The fallback's branch-metric differences must be ready with the
       branch metrics, or the receive latency moves, and the branch-metric
       stage has little slack left.
     - medium
     - The fallback is chosen only after a trial synthesis and a global-route
       trial of the column.
     - closed without the fallback: every functional group of the routed
       grade keeps more than 0.1 ns at sign-off's extraction, add-compare-
       select +0.232 ns (run 25), so the fallback was not built
   * - K3
     - The shared configuration holds the modes of 1.0 to 1.3 without
       settings, so the grade's configuration would time ``sym_clk`` at
       7.518 ns from a plain shell, and a second ``func`` mode would be added,
       not replace the first.
     - medium
     - The grade's configuration has its own modes, which pass both settings
       at 6.666 ns, and the modes of 1.0 to 1.3 move to a file of their own.
     - closed: ``signoff/thp_codec_g150.toml`` from a shell without either
       setting gives ``period_ns`` 6.666 and bounds the reset paths at
       6.666 ns; 1.0 to 1.3 sign off unchanged (runs 26 and 27)

Release 3.0 plan
~~~~~~~~~~~~~~~~

Release 3.0 puts the 1.3 codec at 133 MHz into the narrower slot of a
cost-reduced chip: a die of 1,344.00 x 997.92 um. The plan was read against
the requirements, the locked limits, the floorplan script and its check, the
power and route scripts, the feed-point generator, the sign-off
configurations, the specification, the run records of the first floorplans,
closure and 2.0, and the sign-off command's notes. The reading gave L1 to L4.
It found the die and core arithmetic (a core of 1,291,061 um2), the
utilization of about 61% at the start, the pins' heights against the stack,
the room for the 97 south pins, the period, power, IR and cell budgets, the
modes of 1.0 to 1.3 and the CI time sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan took the 152.64 um out of the west strip. The strip's width
       is set by wires: the 285 read bits need about 120 um of vertical
       tracks and the turns an 80 um lane without rows, and a 100 um strip
       overflowed on 777 gcell edges in the first floorplan. Keeping the
       strip leaves a 319 x 752 um receive column, 85% full, beyond the
       floorplan check's 70% region limit.
     - high
     - The strip and the stack's distance from the west edge stay as in
       1.0. The receive column becomes an L whose lower part lies under the
       stack's east end, each region sized from its units' synthesized area,
       and the floorplan check takes the compact's bounds as settings.
     - open: every region within 70% when placed (north 59.9, receive
       68.2, south 62.0%); after the tree the global route is 1, 8, 12 and
       69 tracks over at cuts of 0, 5, 10 and 15%, but the route stage ends 3
       tracks over at the stack's corners, left to the detailed router,
       which ends without violations (runs 28 and 29)
   * - L2
     - The ``[power]`` feed points of the 1.0 die sit in the shared settings
       that every configuration includes, and included files add up, so the
       compact can't replace them, and 18 of them lie beyond its die.
       Leaving the shared file out drops the macro, scan, unread-input and
       crossing entries.
     - high
     - The feed points move to one file per outline, both written by
       ``scripts/power_sources.py``, and the compact includes the shared
       settings and its own file.
     - closed: ``signoff validate`` passes on all eight configurations, the
       1.0 file equals the old table, ``ir`` gives 0.328% on 1.0 and 0.373%
       on 2.0 as recorded (run 28), and the compact's ``ir`` at its own 157
       points gives 0.39% (run 29)
   * - L3
     - The area goal alone doesn't hold the die to the slot: ten outlines on
       the site and row grid fall in the range, among them 1,333.92 x
       1,005.48 um, which keeps the west and east pins at 1.3's heights but
       is 7.56 um taller than the slot.
     - medium
     - The locked limits also bound ``die_width_um`` to 1,344.00 and
       ``die_height_um`` to 997.92.
     - closed: ``die_width_um`` 1,344.00 and ``die_height_um`` 997.92 pass
       on the compact (run 29)
   * - L4
     - The crosstalk warning of 2.0 had no cure and no bar. The layout tool
       has no shielding command, wider spacing takes tracks in a block with
       little headroom, and nothing would fail ``make signoff`` on a glitch.
     - medium
     - A bar of 20% of the supply at any ``RESET_B`` or clock pin, on
       sign-off's extraction at the fast corner, with a check of our own that
       fails on a miss, a net without parasitics or an unread report. Double
       spacing goes on the nets that miss only, and its tracks count in the
       global-route trial.
     - closed: ``make glitch-check``; the compact without the rule failed
       on three tie nets of spare flops' clock pins (36.2% worst), and with
       four nets at double spacing 1,766 nets pass, the worst at 19.9%
       (runs 28 and 29). On 2.0 two tie nets of spare flops' reset pins
       peak at 20.8%, open for 2.0
