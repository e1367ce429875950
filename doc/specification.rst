thp_codec specification
=======================

``thp_codec`` is the Tomlinson-Harashima precoded trellis-coded modulation
codec of the backhaul modem. It is hardened as one flat macro on IHP SG13G2.
The transmit path takes 7-bit payload words, encodes them with an 8-state
rate-2/3 trellis code, maps them onto 16-, 64- or 256-QAM and precodes the
symbols with a complex feedback filter whose taps come from the far end. The
receive path reduces equalized symbols modulo the same lattice, decodes them
with a Viterbi decoder whose survivors sit in five 64x64 SRAMs, and returns the
payload. A slow LMS updater estimates the residual intersymbol interference for
the far end's precoder. Both paths take one symbol per cycle of the 133 MHz
symbol clock, so 256-QAM carries 7 x 133 = 931 Mb/s of payload.

The port list, the register map and the register-port protocol are in the
interface description. This document gives the arithmetic, the pipelines, the
clocking and reset behaviour, and the floorplan, all of which hold for every
release. Release 1.1 adds a count of received symbols and is built as a
change to the routed layout of release 1.0, as the section Release 1.1
describes. Release 1.2, the tapeout layout, takes the version field from tie
cells and adds spare cells for later metal-only changes, as a change to the
routed layout of release 1.1 (section Release 1.2).

Clocks and modes
----------------

=========== ========= ============================================================
clock       period    use
=========== ========= ============================================================
``sym_clk`` 7.518 ns  both datapaths, the register file, the SRAMs
``ctl_clk`` 20 ns     the control side of the register port only
=========== ========= ============================================================

The two clocks are asynchronous. There are two modes. In ``func`` both clocks
run at the periods above with ``scan_en`` and ``scan_mode`` low. In ``shift``
both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` high.

Number formats
--------------

Every value is two's complement. A transmitted symbol has 10 bits per rail and
lies in the modulo interval [-512, 512). A 16-, 64- or 256-QAM constellation has
M = 4, 8 or 16 levels per rail. Level index i (0 to M-1) sits at
(2i - M + 1) d with d = 512/M, so the lattice period 2Md is 1024 in every mode
and the modulo reduction is always a wrap to 10 bits.

=========== ==== ===== ========================== ===================
mode        M    d     levels                     uncoded bits
=========== ==== ===== ========================== ===================
16-QAM      4    128   -384, -128, 128, 384       1
64-QAM      8    64    -448 to 448, step 128      3
256-QAM     16   32    -480 to 480, step 64       5
=========== ==== ===== ========================== ===================

A tap has 10 bits with 8 fraction bits, so it covers [-2, 2). A received
symbol has 12 bits per rail at the scale of a transmitted one and spans four
lattice periods. Products are kept at full width and never rounded. The only
loss of precision is the final truncation of the precoder sum.

Transmit path
-------------

Payload and trellis code
~~~~~~~~~~~~~~~~~~~~~~~~~

A payload word ``tx_pld_data`` is packed low first. Bits 1..0 are the coded
bits x2 x1 (x1 = bit 0) and the bits above are the uncoded bits u, as many as
the mode uses (u0 = bit 2). 16-QAM reads bits 2..0, 64-QAM bits 4..0 and
256-QAM all 7. The other bits are ignored.

The encoder is Ungerboeck's 8-state systematic feedback code for
two-dimensional signal sets with parity-check polynomials h0 = 11, h1 = 02 and
h2 = 04 (octal), from "Trellis-coded modulation with redundant signal sets,
Part II: State of the art", table I. Its parity equation is

    z0[n] = z0[n-3] xor z1[n-1] xor z2[n-2]

with z1 = x1 and z2 = x2. We realize it with a state S = (s2, s1, s0), where
z0 = s0 and the next state is

    s2' = s0,  s1' = s2 xor x2,  s0' = s1 xor x1

The state is 0 after reset and changes only on a valid word. The subset label
is z = (z2, z1, z0), read as the 3-bit number 4 z2 + 2 z1 + z0.

Note the trellis this gives. A state S' = (a, b, c) is entered from exactly
four states, one for each (x2, x1), namely P = (b xor x2, c xor x1, a). Every
branch into S' carries z0 = a. The receive side uses these two facts.

Set partitioning and mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A point has level indices (iI, iQ). The eight subsets are the cosets of 2RZ2 in
the lattice of level indices, labelled by

    z0 = iI[0] xor iQ[0],  z1 = iI[0],  z2 = iI[1] xor iQ[1]

so z0 splits the two cosets of RZ2, z1 the cosets of 2Z2 within them and z2 the
cosets of 2RZ2. The uncoded bits choose the point in the subset:

=========== ===================== =====================
index bit   iI                    iQ
=========== ===================== =====================
0           z1                    z0 xor z1
1           u0                    u0 xor z2
2           u1                    u2
3           u3                    u4
=========== ===================== =====================

A mode with M levels uses index bits up to log2(M) - 1. The mapper output is
V = (2i - M + 1) d on each rail. For example, the 256-QAM word 0x5A has
x1 = 0, x2 = 1 and u = 10110 (u4 to u0). With encoder state 0 the label is 4,
iI = 0100 and iQ = 1110, so VI = (8 - 15) x 32 = -224 and
VQ = (28 - 15) x 32 = 416.

Precoder
~~~~~~~~

The precoder removes the far end's residual intersymbol interference
H(z) = 1 + H1 z^-1 + ... + HL z^-L before it happens. The tap count L is 5 and
is a constant of the design. For each valid symbol V the precoded symbol is

    X[n] = bits 17..8 of (256 V[n] - H1 X[n-1] - H2 X[n-2] - ... - HL X[n-L])

computed modulo 2^18, so X[n] is the sum divided by 256, rounded down, and
wrapped to 10 bits. The complex product H X is
(Hr Xr - Hi Xi) + j (Hr Xi + Hi Xr). X is 0 after reset. For example, with
H1 = 0.5 (128), all other taps 0, X[n-1] = 100 and V[n] = 32, the sum is
8192 - 12800 = -4608 and X[n] = -18.

The hardware uses the transposed form. With R(L+1) = 0, each valid symbol does

    X      = bits 17..8 of (256 V + R2 - H1 X)
    Rk     = R(k+1) - Hk X    for k = 2..L

where X on the right is the previous symbol. The loop from X through tap 1 back
to X can't be pipelined. To keep it inside one cycle, the loop's sum loads only
the copies of X that feed taps 1 and 2 and the output register, and taps 3..L
read a second register X1 that holds X one symbol later. Their products are
added one position closer to R2, which gives the same sums. Multiples of H1
come from radix-4 digits of X, whose top digit is signed (-2 x9 + x8), so the
multiples are 0, +-H1, +-2H1 and 3H1. Each tap bank keeps 3H1 in a register.
Negation is an inversion with a carry-in. Partial sums stay in carry-save form
until the final adder of the loop.

Tap banks
~~~~~~~~~

Two tap banks, A and B, each hold L complex taps. The bank select names the
bank that new symbols use. Every product Hk X[m] uses the bank that was
selected when X[m] was produced, whatever cycle the product is formed in, so a
switch takes effect exactly from one symbol on. The transmit symbol count of
the first X produced with a bank different from the previous X's bank is kept
in ``SWITCH_COUNT``. The count is the number of symbols sent since reset, so the
first symbol after reset has count 0. After reset, X and X1 are 0 and count
as produced with bank A, so a first symbol sent with bank B is a switch at
count 0.

A bank is in use while the select names it or while X or X1 was produced with
it, because a product of that X is still to be formed. A register write to a
bank in use is refused and flagged. Only the other bank can be written, and
it can be applied afterwards.

Transmit timing
~~~~~~~~~~~~~~~

A word is taken when ``tx_pld_valid`` is high at a rising edge of ``sym_clk``
and the transmit path is enabled. It moves through four registers, one per
edge:

===== =============================================== ==========================
edge  register                                        place
===== =============================================== ==========================
t     input register                                  west pins
t+1   label and uncoded bits, encoder state           half way across the north band
t+2   mapper output V                                 precoder
t+3   X and the output register                       east pins
===== =============================================== ==========================

So ``tx_sym_valid`` is high for exactly one cycle per word, 3 cycles after the
word's input register, whatever the gaps between words. The limit is 5. Every
stage carries its own valid bit, and a stateful register (encoder state, X, X1,
the partial sums) loads only on the valid of its own stage. ``tx_sym_i`` and
``tx_sym_q`` hold the last X while ``tx_sym_valid`` is low.

Receive path
------------

Modulo reduction and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A received rail y has 12 bits. Its low 10 bits, as a signed number r, are the
symbol reduced modulo the lattice. The points whose level index is c modulo 4
(c = 0..3) lie 8d apart, and 8d divides 1024, so the nearest such point and its
wrapped error come from one subtraction and a bit slice. With
q = y - (2c - M + 1) d, the error is

    e(c) = q wrapped to [-4d, 4d), that is the low log2(8d) bits of q, signed

and the nearest point of class c has level index i = c + 4k, where
k = ((q - e(c)) / 8d) mod (M/4). In 16-QAM k is always 0 and the magnitude of e reaches 512.

Four classes per rail give 16 two-dimensional candidates (cI, cQ) with
distance e_I(cI)^2 + e_Q(cQ)^2. Subset z contains the two candidates with
cI[0] = z1, cQ[0] = z0 xor z1 and (cI[1], cQ[1]) equal to (0, z2) or
(1, not z2). The branch metric BM[z] is the smaller of the two distances, and
the first candidate (cI[1] = 0) wins a tie. The metric is unsigned and needs
20 bits, because 512^2 + 512^2 = 2^19. The subset's best point is given by its
five uncoded bits, from the level indices of the winning candidate
(u0 = iI[1], u1 = iI[2], u2 = iQ[2], u3 = iI[3], u4 = iQ[3], zero above the
mode's width).

The tentative decision is the best of the 16 candidates, that is the subset
with the smallest BM, the lowest label winning a tie. Its error (eI, eQ) and its
extended value, y - e taken to 12 bits on each rail, go to the LMS updater.
The extended value keeps bits 11..10 that the metrics drop. For example, in
16-QAM y = 1100 reduces to r = 76, the nearest point is 128, e = -52 and the
extended decision is 1152.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Eight state metrics of 23 bits are updated on every valid symbol. For state
S' = (a, b, c) and each d = (x2, x1), the candidate is
SM[P] + BM[z] with P = (b xor x2, c xor x1, a) and z = (x2, x1, a). The new
SM[S'] is the smallest candidate and the 2-bit decision of S' is its d; the
lowest d wins a tie. Metrics start at 0, are never normalized and wrap modulo
2^23. Two metrics are compared by the sign bit of their 23-bit difference.

This is exact as long as every compared pair is less than 2^22 apart. Any state
reaches every state in two steps, so the spread of the metrics is at most two
branch metrics, 2 x 2^19 = 2^20. A candidate adds one more branch metric, so
compared values differ by less than 3 x 2^19 < 2^21, half the bound. On a cycle
without a valid symbol the metrics hold.

Survivor memory
~~~~~~~~~~~~~~~

Each survivor word is one symbol's ACS result:

========= =========================================================
bits      content
========= =========================================================
15..0     decisions, 2 bits per state, state 0 lowest
55..16    best points, 5 bits per subset, subset 0 lowest
56        valid flag
63..57    masked off (not written)
========= =========================================================

A word is written on every cycle, whether or not a symbol is valid, into five
single-port 64x64 SRAMs. Time is cut into free-running periods of 64 write
edges, counted from reset. The word of the k-th write edge after reset goes to
address k mod 64 of bank floor(k / 64) mod 5, and k = 0 is edge E + 2 (see
Resets). Block j is the 64 words of period j.

In period p the banks do the following, so no bank is read and written in one
cycle:

=========== ============================== ===========================
bank        role in period p               order
=========== ============================== ===========================
p mod 5     write block p                  addresses 0 to 63
p-1 mod 5   merge traceback of block p-1   63 down to 0
p-2 mod 5   idle (waits for that merge)
p-3 mod 5   decode traceback of block p-3  63 down to 0
p-4 mod 5   forward read of block p-4      0 to 63
=========== ============================== ===========================

Traceback and output
~~~~~~~~~~~~~~~~~~~~

A traceback walks a block from address 63 down to 0 with a state S. At each
word, if the valid flag is set, the decision d = (x2, x1) of S gives the
symbol's label z = (x2, x1, S[2]) and the previous state
(S[1] xor x2, S[0] xor x1, S[2]). A word without the valid flag leaves S as it
is.

The merge traceback of block j starts from the state with the best metric
after the last word of block j (the lowest state index winning a tie) and runs
through block j. Its final state starts the decode traceback of block j-1,
which runs through block j-1 and records each word's label. The forward read
then takes block j-1 in address order and outputs, for every word with the
valid flag set, the payload {u of the decoded subset, z2, z1}, where u is that
subset's best point in the word. Payload bits above the mode's width are 0.
``rx_pld_data`` is 0 while ``rx_pld_valid`` is low.

A block is output only if the receive path was enabled when the block's
first word was loaded into the input register (RX_EN as it was before that
edge, as for taking the word). After reset, and after the
receive enable is set, output therefore stays off until the first block
written since then reaches its forward read, which hides words from before.
Words taken just before a disable still drain out. A symbol that arrives 128 cycles or more after the
enabling register write has completed is always output.

Receive timing
~~~~~~~~~~~~~~

The receive latency counts register stages from the input register at the
``rx_sym_`` pins to the output register at the ``rx_pld_`` pins. A symbol whose
input register loads at edge t leaves at edge t + 265 in every case, so gaps in
the input change nothing and the pipe drains when traffic stops. The limit is
268.

=========== ======================================================
edge        stage
=========== ======================================================
t           input register, enable applied
t+1         errors of the four classes per rail
t+2         squares
t+3         branch metrics, best points, tentative decision
t+4         state metrics and decisions
t+5         write register
t+6         SRAM write (write edge k = t + 4 - E, see Resets)
t+6+256     SRAM read of the forward output, four periods later
t+263       capture register
t+264       payload assembly
t+265       output register
=========== ======================================================

Two results arrive in exactly the cycle they are used: the final state of a
merge traceback, which starts the decode traceback of the block before, and
the label of a block's first symbol, which the forward read uses as the decode
writes it. No register may be added on either path.

The decode traceback stores labels in one 64-entry register buffer whose
address order alternates between blocks. The forward read of block j-1 reads
each entry in the same cycle as the decode of block j rewrites it.

LMS updater
~~~~~~~~~~~

The updater estimates the residual interference taps seen at this receiver.
It keeps the extended decisions D[n-1] .. D[n-L] of the last L valid symbols and
one 24-bit accumulator per rail and tap. While the LMS enable is set, a counter
counts valid symbols, and on every L-th one (when the counter reaches L-1,
starting from 0 after reset, enable or clear) the updater takes that symbol's
error e[n] and the L stored decisions, and then adds for k = 1..L, one tap per
cycle,

    AI[k] += (eI DI[n-k] + eQ DQ[n-k]) >> mu
    AQ[k] += (eQ DI[n-k] - eI DQ[n-k]) >> mu

where >> is an arithmetic shift of the 23-bit sum, and the accumulators wrap
at 24 bits. That is the real and imaginary part of e times the conjugate of D.
The decision history shifts on every valid symbol, whether the updater is
enabled or not. A register reads bits 23..8 of each accumulator. Writing the
clear bit zeroes the accumulators and the counter and ends a pass in progress.
The counter is held at 0 while LMS_EN is clear, and a pass in progress
completes when LMS_EN is cleared.

For a symbol whose input register loads at edge t, the updater shifts its
decision into the history and counts the symbol at edge t + 4. The pass that
the symbol starts adds tap k at edge t + 5 + k. LMS_EN and CLEAR written in an
access cycle that ends at edge w act from edge w + 1, so they apply to the
symbols counted from that edge on. An add at edge e uses mu as written in an
access cycle that ended at edge e - 2 or earlier.

Reading the estimate of a tap while that tap updates returns either the old or
the new pair. Both rails always come from the same cycle.

Register access and modes
-------------------------

Every register lives in the symbol domain. The QAM mode can be written only
while both paths are disabled and idle. Otherwise the write is refused and
flagged. The transmit path is idle when no valid word is in its pipeline. A
MODE write finds the receive path active, as RX_ACTIVE reads it, if its access
cycle ends at most 320 edges after the edge at which the last taken symbol's
input register loaded. The 320 edges cover the 265-cycle latency. The
interface description gives the map and the handshake.

Resets
------

``sym_rst_n`` and ``ctl_rst_n`` are active low. Each clears its own domain
only. Assertion is asynchronous, and release passes a two-stage synchronizer
in the domain's own clock. ``scan_mode`` makes each reset synchronizer pass its
reset pin straight through, and the symbol reset then skips the control
side's hold, so in scan mode a reset acts at once, even with the clocks
stopped, and the symbol registers load from the first edge after
``sym_rst_n`` rises.

The control side must stop acknowledging before the symbol registers that it
reads are cleared, so the symbol domain's reset is asserted only once the
control side has seen ``sym_rst_n`` low and held its acknowledge. The assertion
path is two ``ctl_clk`` synchronizer stages, one stage that stops acknowledges,
one that confirms it, and two ``sym_clk`` stages, at most 3 x 20 + 20 + 3 x 7.5
ns, or about 103 ns. While ``ctl_rst_n`` is low the hold is already set and the
symbol reset asserts within three ``sym_clk`` cycles. After ``ctl_rst_n``
rises, with ``sym_rst_n`` high, the confirmation of the hold stays set until
the sixth rising edge of ``ctl_clk`` at which ``ctl_rst_n`` is high, and the
symbol side sees it for two ``sym_clk`` edges more. A symbol reset in that
time asserts at once. When the symbol domain leaves reset, the control side resumes acknowledging
three ``ctl_clk`` edges after the confirmation has fallen, because the symbol
side still sees the old confirmation for up to three ``sym_clk`` cycles and a
new reset in that window asserts at once. The confirmation only delays an
assertion: once the symbol reset has asserted, it stays asserted until
``sym_rst_n`` rises, even if the confirmation falls in the meantime, as it
does when ``sym_rst_n`` falls soon after either reset has ended. Release does
not wait:
the symbol domain leaves reset after the second rising edge of ``sym_clk`` at
which ``sym_rst_n`` is high (edges E0 and E0 + 1), and E = E0 + 2 is the first
edge at which its registers load. The first survivor word after reset is
written at edge E + 2.

=========== ============== ======================================================
reset       minimum low    why
=========== ============== ======================================================
sym_rst_n   200 ns         covers the 103 ns assertion path with margin, then
                           clears the whole symbol domain asynchronously
ctl_rst_n   80 ns          four ``ctl_clk`` cycles, so the control side's
                           synchronizers and acknowledge hold are set
=========== ============== ======================================================

Both clocks must run during a reset. The effect of each reset alone:

- ``sym_rst_n`` clears both datapaths, every register of the map, the LMS
  updater and the symbol side of the register port. Symbols in flight are
  lost and output valids go low. A register request that is pending is held
  and carried out after the reset ends, so every command register is
  idempotent. ``reg_ack`` does not rise while the symbol domain is in reset.
- ``ctl_rst_n`` clears the control side of the register port and drops its
  request level. A write in flight takes effect at most once, with its own
  address and data, because the held request registers are not reset and are
  loaded only through an enable that the reset clears. ``reg_ack`` and
  ``reg_rdata`` are cleared by this reset only, so they never change
  asynchronously to ``ctl_clk``.

Scan and clock gating
---------------------

The design has full scan. Flops are swapped to scan flops after the floorplan
and stitched by location into eight chains: seven balanced chains in the
``sym_clk`` domain and one in the ``ctl_clk`` domain, so no chain crosses a
domain and no lock-up latch is needed. No chain ends on a synchronizer's first
stage. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` is its last flop. In the
RTL ``scan_out`` is tied low.

Clock gates with a test enable from ``scan_en`` cover the tap banks, the
configuration registers, the LMS updater and the stateful datapath registers.
Each gate is enabled by the valid of its own stage or by its own write strobe,
never by a port strobe, which would freeze symbols in flight.

Floorplan
---------

The data flow sets the floorplan. Payload enters at the west edge and the
precoded symbols leave at the east edge, so the transmit path takes a north
band across the whole width, with X and its output register at the east
pins. The receive path runs the other way: symbols enter at the east edge
into a receive column (front end, metrics and add-compare-select), its
survivors go west into the SRAM stack, and the traceback and payload output
sit in the strip between the stack and the west edge, next to the
``rx_pld_`` pins. The register file, the crossing and the LMS updater sit in
the south region below the stack, with the ``reg_`` and ``scan_`` pins, the
clocks and the resets on the south edge.

The outline comes from 54% starting utilization. With five taps, synthesis
gives 524,578 um2 of cells once every flop is counted as its scan twin, and
the five SRAMs take 252,446 um2, so the core needs 777,024 / 0.54 =
1,438,930 um2. At 1.5:1 with margins of 10.08 um and 11.34 um (whole sites
and rows) this gives:

============== =============== =============== ===============
               width (um)      height (um)     area (um2)
============== =============== =============== ===============
die            1,496.64        997.92          1,493,527
core           1,476.48        975.24          1,439,902
============== =============== =============== ===============

The SRAMs (784.48 x 64.36 um, pins on Metal2 along one long edge) are stacked
from the bottom as bank 0 R0, bank 1 MX, a channel, bank 2 R0, bank 3 MX, a
channel and bank 4 R0, with their pin edges facing the channels and bank 0's
pins facing the south region. Back-to-back macros keep 2 um apart, because
their Metal2 shapes end 0.025 um from the edge and the spacing rule is
0.21 um. The channels are 20 rows high and hold the write and capture
registers of their banks and the hold delay cells of every macro input. The
stack starts 230.4 um from the west edge, which leaves the west strip room
for the survivor buses, and lanes without rows run along both of its ends
for the north-south wires, since nothing crosses the stack. A third lane,
four rows high, runs along the top of the stack. The east-west wires that pass
north of the stack cross every supply strap there, and without rails the
lane has no strap vias to take their tracks. Each port buffer sits at its
pin, so the chip's driver sees one buffer input and no wire inside the
block.

============== ======================================================
region         size
============== ======================================================
north band     full width, 200.34 um high
receive column east end below the north band, 471.68 um wide
south region   full width below the stack, 253.26 um high
west strip     between the west edge and the stack
============== ======================================================

Each region is sized from its units' synthesized area, so the north band and
the receive column are about equally full (56%). The supply straps are
vertical TopMetal1 at a pitch of 75.6 um per net, joined to the Metal1 rails
by via stacks of two cut columns. Horizontal Metal5 straps cross the SRAMs'
Metal4 supply pins.

Clock trees
-----------

Each clock gets its own tree with at most eight sinks per buffer, the kit's
fanout limit. The clock gates sit inside the trees. The SRAM clock pins are
clocked about 0.5 ns ahead of their channel registers at the slow corner,
because the SRAM inputs need up to 1 ns of hold at real slews and the early
clock also gives the read path more time. The registers at the ports are
kept near the mean clock arrival, which the port budgets count from.

Size
----

Trial synthesis sets the tap count L between 4 and 8, to come nearest the
planned 31,000 cells. The run records give the count per unit.

Release 1.1
-----------

Receive symbol count
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds one register, RX_COUNT at address 0x08, which holds the
number of equalized symbols that the receive path has taken since the symbol
reset. The counter sits in the register file (``u_reg_file``) beside
TX_COUNT and is built the same way: 32 flops behind a clock gate of their
own. The gate is enabled by the receive front end's input valid
(``rx_in_valid``), the registered AND of ``rx_sym_valid`` and RX_EN, which
the symbol reset clears and which also drives RX_ACTIVE. The count therefore
steps at the edge after a symbol's input register loads, wraps from 2^32-1
to 0, and is cleared by the symbol reset only. Its flops are scan flops on
``sym_clk``.

The read multiplexer puts the count on address 0x08, where release 1.0 reads
0, and the version field of ID goes from 0x01 to 0x02. The read-data register
loads the count of the access cycle, as for TX_COUNT, so a read whose access
cycle is the cycle in which the count steps returns the value before the
step. Nothing else in the design changes.

Sources
~~~~~~~

The 1.0 RTL, testbench, constraints and flow stay in the tree as they are, so
``make`` still rebuilds the signed-off 1.0 database. The change to the RTL,
the reference model and the testbench is a patch (``eco/rx_count.patch``),
which make applies to a copy of the sources in the build folder
(``eco/sources.py``). The patched testbench expects version 0x02 and models
RX_COUNT from the receive inputs it drives. The 1.0 testbench stays for the
sign-off of 1.0.

The ECO
~~~~~~~

Release 1.1 is not placed and routed afresh. It is an ECO on the routed 1.0
database, run by ``make eco``:

1. Synthesis of the patched copy.
2. ``eco/cone.py`` takes the fan-in cones of the registers that the patched
   netlist adds. These are the 32 counter flops, their clock gate and the
   incrementer, 98 cells in all.
3. ``eco/rx_count_place.tcl`` copies the cones into the 1.0 database, adds
   the read-data patch, the clock branch, the fanout buffers and the scan
   links, and runs the repair described below.
4. An incremental global and detailed route of the touched nets, then the
   flow's final stage and the GDS, as for 1.0.

Two synthesis runs name their gates and nets independently, so the script
finds every 1.0 net by the name of a register or a port, never by a
generated name.

The read-data patch goes in front of the D pins of the read-data register.
Each bit takes an a21o of the select of address 0x08 on a read, the count
bit and the old D. Because 1.0 reads 0 at 0x08, the OR is exact. For the
version field, bit 9 takes an OR and bit 8 a clear on a read of 0x00.

No 1.0 cell moves or is removed, and the pins, their order and the outline
stay as they are. The new cells go into free sites of the south region next
to the read-data register. The script takes the emptiest 60 um window within
150 um of that register and clears fill only where new cells stand. Fill
that no new cell covers is put back under its old name. The receive column
and the north band have the least route headroom, so only five scan-link
buffers stand there, at the far ends of the links into three chains. Every
other new cell is in the south region.

Clock branch
~~~~~~~~~~~~

The new clock gate hangs on the nearest ``sym_clk`` leaf that still has room
under the fanout limit of eight. The gate has the drive of a size-1 cell, so it
drives one strong root buffer beside it, which feeds four leaf buffers, each
clocking eight counter bits in order. The carry through the incrementer is
about 30 gates long, so we skew the branch on purpose: the leaf of the third
byte (bits 16 to 23) is fed through one more buffer, and that of the top byte
(bits 24 to 31) through two. Their later edges give the carry paths into the
upper bytes that much more time. A path from the upper bytes goes only to the
upper bytes themselves, to the read-data register and to the next scan flop,
so nothing loses by it but the scan links into them, which get delay cells
where hold is short. With the leaves all alike the carry path missed by about
0.15 ns at placement. The gate and these seven buffers are the only exceptions
to the frozen 1.0 clock tree, and the slew at every clock pin of the branch
must stay below 150 ps.

Scan chains
~~~~~~~~~~~

The 32 new flops are spread over the seven ``sym_clk`` chains so that they
stay balanced within one flop:

=============== ============================= =============================
chains          release 1.0                   release 1.1
=============== ============================= =============================
``sym_clk``     five of 560, two of 561       six of 565, one of 564
``ctl_clk``     one of 104                    one of 104
=============== ============================= =============================

Each group joins its chain at the link with the shortest detour. A link
longer than 30 um gets buffers of its own, one at the driving end and one
every 250 um after it, so the 1.0 net that it leaves sees only a short stub.

Repair
~~~~~~

One repair round for setup and hold follows the edits. Sign-off's
parasitics of the 1.0 layout stand for every unchanged net, and the nets on
new cells' pins are estimated from the placement. Every 1.0 cell and net is
held (dont_touch), so the repair sizes only new cells and buffers only new
nets. A pin that the repair cannot reach, such as a chain link that joins a
held 1.0 net, gets a delay cell in front of it.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has its own sign-off configuration
(``signoff/thp_codec_rx_count.toml``) with the same locked limits as 1.0.
Its frozen table starts from the final DEF of 1.0 and keeps the placement,
the pins, the pin order, the outline and the clock tree, with only the new
cells excepted. It also has its own goals on the cells added and the nets
rerouted. ``make eco-signoff`` runs it, then the scan flush, the reset check,
the clock report and the route headroom report on the 1.1 layout. The
estimates below are counted from the steps above, and the measured figures go
into the run records.

============== ============ ====== ========================================================
goal           estimate     bound  made up of
============== ============ ====== ========================================================
cells added    about 250    400    32 flops, 1 clock gate, about 70 incrementer cells,
                                   39 read-data cells, about 15 fanout buffers, up to 25
                                   scan-link buffers, 7 clock buffers, and the repair and
                                   hold cells
nets rerouted  about 300    450    the nets on new cells' pins, and the 1.0 nets that
                                   gained or lost a pin
============== ============ ====== ========================================================

Release 1.2
-----------

Release 1.2 is the layout for tapeout. It takes the version field of ID from
tie cells and adds islands of spare cells all over the block, so that a later
fix or version change needs new masks for the metal layers only. Like release
1.1 it is an ECO, this time on the routed database of release 1.1.

Version field and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID reads 0x54480305, with version 0x03 in bits 15..8. The version comes from a
small module of its own (``thp_revision``), which holds a pair of tie cells
for each bit: an ``sg13g2_tiehi`` (``u_high``) and an ``sg13g2_tielo``
(``u_low``). The net of bit i (``u_reg_file.version[i]``) is driven by the tie
of the bit's value, and the output of the other tie is left open, so a metal
change can set the bit either way by moving one short connection. The ties are
dont_touch in the RTL (an attribute) and in the layout, so that neither
synthesis nor the layout steps merge or remove them. The eight pairs stand side
by side next to the read-data register.

In release 1.1 two cells in front of the read-data register made the version:
a nor2b that cleared bit 8 on a read of ID (``eco_rx_count_80``) and an or2
that set bit 9 (``eco_rx_count_81``). Both are removed. Bits 9 to 15 each take
an ``sg13g2_a21o_1`` with the ID decode on A1, the bit's version net on A2 and
the 1.1 net of the bit on B1. This OR is exact because the 1.1 logic of these
bits reads 0 during an ID read. Bit 8 takes an ``sg13g2_mux2_1`` instead (S the
decode, A1 the version net, A0 the 1.1 net). The 1.0 read logic of bit 8
returns 1 during an ID read, the low bit of version 0x01, and an OR could never
clear it again in a metal change. The ID decode is the 1.1 net that selects a
read of 0x00. It drives one ``sg13g2_buf_2``, which drives the eight gates, the
kit's fanout limit.

These bits carry the worst shift-mode setup path of release 1.1, from
``held_address[1]`` to ``read_data[8]`` through the version cells (+1.240 ns in
the sign-off of 1.1). The ECO therefore ends the change with one repair round
on the D pins of ``read_data[15:8]``, set up as in release 1.1: every 1.1 cell
and net is held, and sign-off's extraction of the 1.1 layout stands for every
net that did not change. In run 16 these endpoints had 1.208 ns of setup slack
and 0.326 ns of hold slack (worst over both modes and both corners) before the
round and the same after it, and the round added no cell. In the sign-off of
release 1.2 the worst shift-mode setup slack is +1.209 ns at the slow corner
(run 16), on the same path, now through the mux of bit 8.

Sources
~~~~~~~

The change to the RTL and the testbench is a second patch
(``eco/revision.patch``), which applies on top of that of release 1.1. It adds
the tie module, takes the version field of ID from it, and sets the version
that the testbench expects to 0x03. ``eco/sources.py`` applies the two patches
in order to a copy of the sources in ``build/spares/src``. Sign-off's design
and bench checks pass on these sources (16 of 16 bench items). The sources of
1.0 and the patch of 1.1 are unchanged, so ``make`` and ``make eco`` still
rebuild the two earlier releases.

The ECO
~~~~~~~

``make spares`` builds release 1.2 in ``build/spares``:

1. Synthesis of the copy with both patches.
2. ``eco/spares_place.tcl`` works on a copy of the routed 1.1 database
   (``build/eco/final.odb``). It makes the version change and its repair
   round, then plans and places the spare islands and starts a global route of
   the nets it touched. The procedures that it shares with the 1.1 ECO are in
   ``eco/eco_lib.tcl``.
3. ``eco/eco_route.tcl`` routes the touched nets in detail, as in release 1.1,
   followed by the flow's final stage, the GDS, the flow's timing, the
   floorplan check and the record.

No 1.1 cell moves or changes size. The new cells go into free sites, and fill
is removed only where a new cell stands. Run 15 gave:

=================================== ==========================================
figure                              run 16
=================================== ==========================================
cells added                         1,767: 1,742 in islands, 16 revision ties,
                                    8 read-data gates, 1 decode buffer
cells removed                       2 (the version cells of 1.1)
cells moved or resized              0
nets touched                        428 (tie nets and read-data nets)
global-route overflow               0
antenna repair cells                0
router violations                   0
=================================== ==========================================

The flow's timing of the final database, with the flow's own extraction,
gave in run 16:

============ ====== ============= ============
mode         corner setup (ns)    hold (ns)
============ ====== ============= ============
func         slow   +0.307        +0.203
shift        slow   +1.408        +0.203
func         fast   +2.927        +0.100
shift        fast   +4.761        +0.100
============ ====== ============= ============

Spare islands
~~~~~~~~~~~~~

Each island holds 20 spare cells and the ties that hold their inputs:

=========== ======================== ===== ===============================================
kind        cell                     count use
=========== ======================== ===== ===============================================
inv         ``sg13g2_inv_2``         2     logic
nand2       ``sg13g2_nand2_2``       2     logic
nor2        ``sg13g2_nor2_2``        2     logic
nand3       ``sg13g2_nand3_1``       1     logic
a21oi       ``sg13g2_a21oi_1``       1     logic
o21ai       ``sg13g2_o21ai_1``       1     logic
and2        ``sg13g2_and2_2``        1     logic
xor2        ``sg13g2_xor2_1``        1     logic
mux2        ``sg13g2_mux2_2``        1     logic
buf         ``sg13g2_buf_4``         2     one as a new clock leaf, one as a repeater
delay       ``sg13g2_dlygate4sd3_1`` 2     hold of a new register
flop        ``sg13g2_sdfrbpq_1``     2     scan flop with reset, on no chain
diode       ``sg13g2_antennanp``     2     antenna repair of a new route, pin A open
tielo       ``sg13g2_tielo``         5     every input but RESET_B, at most 8 loads each
tiehi       ``sg13g2_tiehi``         1     RESET_B of both flops
=========== ======================== ===== ===============================================

That makes 26 cells, of which 20 are spares. Every input is tied low, the
flops' D, SCD, SCE and CLK included, except the flops' RESET_B, which is tied
high. The outputs are open. Every spare and tie of an island is dont_touch. The
cells are named ``spare_<region>_<island>_<kind>_<n>`` (for example
``spare_receive_3_nand2_1``) and their tie nets
``spare_<region>_<island>_low_<n>`` and ``spare_<region>_<island>_high_<n>``.

The coverage rule is that every standard cell lies within 150 um, Manhattan,
of the centre of an island of its own coverage region, the centre being that
of the bounding box of the island's cells. Fill, the SRAMs and the spares
themselves are not counted. No wire crosses an SRAM on Metal1 to Metal4, so an
island on the other side of a bank is of no use, however close it looks. The
coverage regions are therefore the north band, the receive column, the south
region and the west strip as placed, and the rows in the stack split into
three:

=========== ================================== ==========================
region      extent (um)                        rows
=========== ================================== ==========================
strip       x 230.4..1014.88, y 264.6..305.46  below bank 0
channel1    x 230.4..1014.88, y 436.18..511.78 between banks 1 and 2
channel2    x 230.4..1014.88, y 642.5..718.1   between banks 3 and 4
=========== ================================== ==========================

A cell's coverage region is the one that contains its centre. The hold rows
in the stack count with the strip or channel around them.

The island count per region follows from the shape of the reach. An island
covers a diamond of Manhattan radius r around its centre. We plan with
r = 132 um, the 150 um of the rule less 18 um for the centre moving when the
island's cells are slotted into free sites (16.6 um at most in run 16).
Diamonds of radius r tile the plane in rows r apart, with islands 2r apart in a
row and every other row offset by r, so each island covers 2r^2 = 34,850 um2.
Where a region is less high than a diamond, one line of islands along its
middle does better: a cell at the edge of the region, h/2 from the line, is
covered within r - h/2 to either side, so the islands may stand 2r - h apart.
The strip (41 um high) thus takes islands 223 um apart, which is four over its
784 um, and each channel (76 um) islands 188 um apart, which is five. The west
strip is 220 um wide, but the lane along the stack's west end takes 80 um of
it, so its rows are 140 um wide and one line needs islands 124 um apart, five
over 522 um. For the larger regions we counted the lattice points whose
diamonds meet the region, at the best offset of the lattice:

=========== ============= ================ ======== ======== ======== ==========
region      size (um)     estimate from    estimate cells    islands  worst (um)
=========== ============= ================ ======== ======== ======== ==========
north       1,476 x 200   lattice          18       13,393   19       140.2
receive     472 x 775     lattice          17       14,422   19       144.4
south       1,005 x 253   lattice          13       5,604    10       136.0
west        220 x 522     one line         5        1,873    5        131.7
strip       784 x 41      one line         4        686      4        131.5
channel1    784 x 76      one line         5        1,042    5        130.7
channel2    784 x 76      one line         5        1,118    5        134.1
total                                      67       38,138   67
=========== ============= ================ ======== ======== ======== ==========

The last three columns are the result of run 16: the standard cells of the
region, its islands, and the greatest distance from a cell to the nearest
island centre of its region. The planner follows the cells rather than the
outline of the region. The north band and the receive column take one and two
islands more than the lattice, because their rows are full and a site with
room is not always where the lattice wants it. The south region takes three fewer, since
it has no standard cell west of x = 204 um.

The planner (``eco/spare_plan.py``) reads the cells and the free sites of each
region from the database. Candidate sites lie on a 6 um grid. A site qualifies
when the fill in a 40 x 40 um window around it gives at least 1.3 times the
island's row length (99 um, so 129 um) in free stretches of at least 2.88 um,
and room for both flops. Where the rows are full the window widens in steps
up to 100 um, and the placement script widens it further while the cells do
not fit (to 120 um at most in run 16). The planner then picks sites greedily, each covering the most cells
that are still open within the 132 um reach, keeping islands at least 60 um
apart so that their windows share no free site. Finally it drops islands that
the others make redundant and merges two islands into one where a single site
covers what only they covered. The placement script slots each island's cells
straight into the free stretches of its window, the widest cell first and each
as near the middle of the site as the stretches allow. Only the fill under a
new cell is removed, and no 1.1 cell moves.

The spare report (``make spare-report``) reads the final database and lists
every island with its centre, size and cells, the coverage per region, the
nearest clock leaf with room for each island and the global-route usage round
it. It fails where a cell lies more than 150 um from every island of its
region, a spare input is not tied, a spare output is connected, or a spare is
not dont_touch. ``make spare-report-bad`` removes the islands of the south
region from a copy and passes only when the report fails on that region's
coverage.

Estimates
~~~~~~~~~

The island count and the cells follow from the plan above. Area and leakage
are the sums over the kit's typical Liberty (1.20 V, 25 C), with the cells'
mean leakage (``cell_leakage_power``, in pW):

===================== ==================== ====================================
figure                one island           67 islands
===================== ==================== ====================================
cells                 26 (20 spares)       1,742
area                  373.8 um2            25,042 um2 (1.7% of the core)
leakage, typical      5.2 nW               349 nW
===================== ==================== ====================================

The spares themselves take 330.2 um2 and 4.9 nW of each island and the ties
the rest. With the revision ties, the read-data gates and the decode buffer,
and less the two removed cells, the cell area grows by 25,257 um2, from
590,928 to 616,185 um2, and the utilization from 58.6% to 60.3%. The leakage
is five parts in a million of the 71.9 mW that release 1.1 takes at the
typical corner.

Sign-off of release 1.2 has its own goals on the cells added and the nets
rerouted, bounded from these estimates:

============== ============ ====== ========================================================
goal           estimate     bound  made up of
============== ============ ====== ========================================================
cells added    1,767        2,000  26 cells in each of 67 islands, 16 revision ties,
                                   8 read-data gates and 1 decode buffer (67 x 26 + 25)
nets rerouted  about 860    1,000  6 tie nets in each island (402) and 26 read-data nets,
                                   about twice that with the neighbours that the router
                                   reroutes around them
============== ============ ====== ========================================================

Sign-off's frozen check counts fewer cells than the ECO adds, because it leaves
out cells with no connection (the 134 diodes and the 8 idle revision ties). In
run 16 it counted 1,625 cells added and 794 nets rerouted.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has its own sign-off configuration
(``signoff/thp_codec_spares.toml``) with the same locked limits as the
earlier releases. Its frozen table starts from the final DEF of release 1.1 and
keeps the placement, the pins, the pin order, the outline and the clock tree.
The exceptions are the two removed version cells and the spare flops, which the
check counts as new sinks of the clock tree although their clock pins are tied
low. The new ties and spare gates need no exception, since they are not cells of
the start and none of them is on a clock net. The table lists no pattern for
them, because the check fails on a pattern that matches no change.
``make spares-signoff`` runs the sign-off, then the scan flush, the reset
check, the clock report, the route headroom report and the spare report on the
1.2 layout.

The spare flops are on no scan chain. The chain tracer and the floorplan check
leave out a flop only when it is named ``spare_``, its D, SCD, SCE and CLK are
on tie-low nets and its Q is open. They print how many they left out (134 on
release 1.2) and still fail on any other scan flop that is on no chain. The
chains are those of release 1.1.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change on release 1.2 starts from its routed database and adds, moves,
removes or resizes no cell, fill and diodes included. It only reconnects pins
of spares and ties, reroutes the nets it touched on Metal2 to Metal5, and
meets the antenna rule with a spare diode or a change of layer, never with
diode insertion. The frozen check then compares the result with release 1.2
and keeps the base layers. ``make metal-rehearsal`` runs three such edits on a
scratch copy: a spare flop clocked from a leaf through its island's buffer, a
long route into a spare gate, and one version bit moved to the other tie of its
pair. The integration notes give the procedure step by step.

Release 1.3
-----------

Release 1.3 is the first change made on the metal and via masks alone. It adds
the sticky status flag RX_LOST, which tells the link software that equalized
symbols reached the block while the receive path was disabled, holds the
symbol reset asserted until ``sym_rst_n`` rises (see Resets), and reads
version 0x04 in ID (0x54480405). It is built on the routed database of release
1.2 with the spare and revision cells that 1.2 placed. No cell is added,
removed, moved or resized, fill and diodes included, so the chip keeps the base
masks of 1.2.

The receive loss flag
~~~~~~~~~~~~~~~~~~~~~

RX_LOST is the complement of RX_COUNT. At a rising edge of ``sym_clk`` at which
``rx_sym_valid`` is high, the symbol is taken and counted if RX_EN is set, and
lost if it is clear. Both are decided on the same ``rx_enable`` net in the same
cycle, so every symbol presented while the symbol domain is out of reset does
exactly one of the two, also while RX_EN is changed in traffic and before
software first sets RX_EN after a reset.

In the RTL the loss is a register in ``thp_rx_front`` beside ``rx_in_valid``
(``rx_lost_in <= rx_sym_valid & ~rx_enable``, cleared by the symbol reset), and
the flag is a register in ``thp_reg_file`` beside the other sticky flags:

=========== ===================================================================
edge        what happens for a symbol lost at edge t
=========== ===================================================================
t           ``rx_lost_in`` loads 1
t + 1       RX_LOST loads 1, unless it is already set
t + 2       the first edge at which a STATUS read's access cycle can end and
            return bit 4 set
=========== ===================================================================

A write to STATUS with data bit 4 set clears the flag at the edge w that ends
its access cycle, unless ``rx_lost_in`` is 1 then (a symbol lost at edge
w - 1): the loss wins, as for MODE_REFUSED and TAP_REFUSED. Only the symbol
reset and this write clear RX_LOST.

A request that is pending at a symbol reset is carried out again after it
(see Resets). The symbol registers load from edge E on, the request
synchronizer sees the held request at edges E and E + 1, and the repeated
write's access cycle ends at edge E + 2. A symbol lost at edge E sets RX_LOST
at E + 1, and the repeated clearing write clears it again at E + 2. A symbol
lost at E + 1 or later leaves the flag set. Unlike the refused flags, RX_LOST is
set by traffic, so a repeated clearing write is not free of effect.

The flag takes STATUS bit 4, not bit 10 beside the other sticky flags. No
register reads write-data bits 15..10, so synthesis removed their held
registers and port buffers, and a change in the metal layers could not bring
them back. ``held_write_data[4]`` is there, because the tap writes use bits
9..0. The RTL, the model and the testbench changes are the third patch
(``eco/rx_lost.patch``), applied after those of 1.1 and 1.2 to a copy of its
own in ``build/rx_lost/src``.

The change
~~~~~~~~~~

``make rx-lost`` builds release 1.3 in two metal-only steps. It runs
``eco/rx_lost_edit.tcl`` on a copy of the routed 1.2 database in
``build/rx_lost_flag``, then the held reset's ``eco/reset_assert_edit.tcl``
(see The held symbol reset) on a copy of that result in ``build/rx_lost``, each
by the metal-only steps of the integration notes. In ``build/rx_lost`` it also
synthesizes the copy with all four patches, whose netlist sign-off compares the
layout with. The loss flag's script finds every cell and net by register, port,
region and spare names. Nets that the 1.2 netlist has under generated names are
traced from named registers: the STATUS write is the one net that the
next-state gates of both ``mode_refused`` and ``tap_refused`` read, and the
STATUS address decode is the other input of the ``nor2b`` that drives it. The
script checks that ``rx_in_valid`` reads ``rx_sym_valid`` and ``rx_enable``
through one gate, so that the loss register is judged on the same two nets.

Eleven spares of two islands carry the change (run 18):

======================== =================== ==================================================
function                 island              spares
======================== =================== ==================================================
loss register            ``receive_6``, 4.3  ``flop_1``, with ``inv_1`` (RX_EN inverted) and
                         um from             ``and2_1`` (``rx_sym_valid`` and not RX_EN) in front
                         ``rx_in_valid``     of D, and ``buf_1`` driving its output to the flag
RX_LOST flag             ``south_7``, 44 um  ``flop_1``, with ``nand2_1`` (STATUS write and
                         from the register   ``held_write_data[4]``, inverted), ``a21oi_1``
                         file                (next state inverted) and ``inv_1`` in front of D
read-data bit 4          ``south_7``         ``inv_2`` (``held_write`` inverted), ``and2_1``
                                             (flag and not write) and ``mux2_1`` (the flag on a
                                             STATUS read, the 1.2 term otherwise)
======================== =================== ==================================================

The mux is exact because the 1.2 term of bit 4 reads 0 during a STATUS read,
and the ``and2`` keeps the rule that a write loads 0 into the read-data
register. The version moves to 0x04 by moving bits 0 and 1 from ``u_high`` to
``u_low`` and bit 2 from ``u_low`` to ``u_high``.

The loss register is a port register of the east inputs, so it takes its clock
straight from the nearest ``sym_clk`` leaf with room (``clknet_leaf_240``, 30 um
away), never through an island's buffer, whose 0.1 to 0.14 ns would move it
away from the mean of the other port registers. The flag takes the nearest leaf
with room directly (92 um). Leaves behind a clock gate are not used. Each flop
takes its reset from the nearest buffered net of the symbol reset with room,
and SCE from the nearest such net of ``scan_en``.

Each flop joins a ``sym_clk`` scan chain: the link into a chained flop is cut,
the spare's SCD takes the link's net and its Q drives the chained flop's SCD.
The loss register goes into chain 6, the only chain of 564 flops, and the flag
into the link of the other chains that adds the least wire, in front of
``u_lms.g_tap[2].tap_i[7]`` in chain 1. The sym_clk chains then hold 565 and
566 flops. Links into the RX_COUNT flops, whose clock arrives late behind their
gate, are not taken. Hold at the new D and SCD pins and the cut links is
estimated after the edits, and a pin under 0.1 ns would take an island's delay
cell; none needed one.

Two kinds of edit move pins of ordinary cells: the D pin of ``read_data[4]``
and the SCD pin behind each inserted flop. The script lists these three as
named cuts before it moves them, and the procedure stops on any other pin of a
cell that is not dont_touch (``make metal-cut-bad`` shows it).

Estimates and goals
~~~~~~~~~~~~~~~~~~~

=============================== ======== ======= =====================================================
figure                          estimate bound   made up of
=============================== ======== ======= =====================================================
pins reconnected                46               43 pins of spares and ties (two flops of 6 pins, 9
                                                 gates, 6 tie outputs) and 3 named cuts
cells added, frozen check       3        5       the three ties that gain the version nets; up to two
                                                 spare diodes on a long route
cells removed, frozen check     3                the three ties that lose them
nets rerouted                   about 40 60      18 functional nets and 11 tie nets of the two islands
                                                 that gain or lose a pin, 11 new nets, and a few
                                                 neighbours that the router reroutes
=============================== ======== ======= =====================================================

The frozen check counts a cell with no connection as absent, so a tie that
gains the version net counts as added and the one that loses it as removed.
The spares keep their connections to the ties of their islands, so they count
as present before and after. The bounds are the goals of the sign-off
configuration of release 1.3. Run 18 gave 3 cells added, 3 removed, 0 moved or
resized and 41 nets rerouted for the loss flag alone. The held reset adds 14
nets and no cell to these counts (run 31).

The held symbol reset
~~~~~~~~~~~~~~~~~~~~~

After either reset ends, the symbol side still sees the old confirmation of
the hold for a few cycles, so a new fall of ``sym_rst_n`` asserts the symbol
reset at once. The control side, which saw the pin high just before, drops its
hold and then the confirmation, and the reset must stay asserted while the
confirmation falls and rises again.

``thp_reset_ctrl`` has a ``sym_clk`` register for this, ``sym_reset_open``. The
confirmed request (``sym_rst_n`` or the mask) clears it asynchronously, and it
sets again at the first edge at which ``sym_rst_n`` is high. The request into
the reset synchronizer is the confirmed request and (``sym_rst_n`` or
``sym_reset_open``), so while the register is clear the request follows the pin
alone. The register's own reset is the confirmed request, not the request it
gates, so no loop runs through an asynchronous clear. Its D samples the raw
pin, but it sets only while the request is already high through the pin, so
a late or metastable capture changes nothing. In scan mode both requests are
``sym_rst_n`` itself, so the synchronizer's scan bypass may take either. The
RTL gives it the request, and the metal-only change below leaves it on the
confirmed request. This is the only place where a
synchronized qualifier gates an asynchronous reset. The RTL and the bench run
``reset_window`` are the fourth patch (``eco/reset_assert.patch``), applied
after the three release patches.

The bench run sweeps the time from the end of a control reset to the fall of
``sym_rst_n``, and the high time between two symbol resets, over 0 to 200 ns in
steps of 0.77 ns, with payload at every edge and a CTRL write pending at every
fall. From the moment the outputs show the assertion until the second edge at
which ``sym_rst_n`` is high, it fails on any transmit or receive output, on
``reg_ack`` and on a payload word taken. It sees an early release only when the
release lasts long enough for a taken word to reach ``tx_sym_valid``, about
eight ``sym_clk`` edges. ``make reset-window-bad`` runs it on the reset
controller before the change, where it must fail.

``eco/reset_assert_edit.tcl`` makes the same change on any routed database
with spare islands. It finds the two synchronizer stages by name and the
confirmed request as the net on their reset pins, and takes four spares of the
island of their region nearest to them:

============ =================================================================
spare        function
============ =================================================================
``flop``     ``sym_reset_open``, reset by the confirmed request
``nor2``     ``sym_rst_n`` or the flag, inverted, from the nearest buffered net of
             the pin and the flag's Q
``inv``      ``sym_rst_n`` or the flag, the flag's D
``and2``     the confirmed request and that term, the new request
============ =================================================================

The reset pins of both synchronizer stages are the two named cuts of the
change, and the link into the flop that the flag joins on a scan chain is the
third. The flag takes the synchronizer's own clock leaf, or, where that leaf
already drives the kit's fanout limit of 8 sinks, the island's buffer on the
branch that drives it, a fifth spare. Hold and removal at the flag's D, SCD and
reset pins, at the cut link and at the synchronizer's reset pins are estimated
after the edits, and a pin under 0.1 ns would take the island's delay cell; none
needed one. In release 1.3 the flag is ``spare_south_4_flop_1``, 28 um from the
leaf's driver, and joins chain 0 in front of ``u_reg_file.switch_count[31]``.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has its own sign-off configuration
(``signoff/thp_codec_rx_lost.toml``). Its design and testbench are the copy
with all four patches, and ``files.synth`` is that copy synthesized, so the
equivalence check proves the layout's netlist against the patched RTL. The
frozen table starts from the final DEF of release 1.2 and keeps the base
layers, the pins, the pin order, the outline and the clock tree. The three
spare flops are its exceptions, as new sinks of the clock tree. The open flag
is listed as a crossing of ``sym_rst_n`` with its reason, which the crossing
check takes without a structural proof. ``make
rx-lost-signoff`` runs the sign-off, then the scan flush through every chain,
the reset check, the clock report, the route headroom report and the spare
report with the change's list of used spares.

Preparing the 150 MHz grade
---------------------------

Release 2.0 is to be a speed grade of the 1.3 codec at a ``sym_clk`` period
of 6.666 ns in the same slot. Before it is built, the constraints, the
floorplan and the testbench serve any period, and none of this changes
releases 1.0 to 1.3.

======================== ============ ==========================================
setting                  default      effect
======================== ============ ==========================================
``SYM_CLK_PERIOD``       7.518 ns     ``sym_clk`` period of the functional
                                      constraints
``CROSSING_BOUND``       7.5 ns       ``set_max_delay`` of every crossing and
                                      of the reset inputs, in both modes
``FLOORPLAN_OUTLINE``    none         a file with the die, the core and every
                                      signal pin; the floorplan then sizes only
                                      the regions and the stack from the netlist
======================== ============ ==========================================

``flow/outline_1.0.tcl`` is the outline of release 1.0, which 1.1 to 1.3 keep:
a die of 1,496.64 x 997.92 um, the core 10.08 um and 11.34 um inside it, and
the 159 signal pins. With a given outline the north band reaches down at least
to the row of the lowest payload-in pin, because the ``tx_`` pins must lie
beside the band. ``scripts/outline_from_def.py`` writes such a file from a
final DEF.

The testbench takes the ``sym_clk`` period from ``+period_ns``, which sign-off
gives from the first clock of the design description. It runs ``ctl_clk`` at
20 ns unless the edges of the two clocks would then take more than 64 cycles
to fall in every sixteenth of the ``sym_clk`` period, as they do near a ratio
of small whole numbers (3.0003 at 6.666 ns, 3.3333 at 6.0 ns). It then takes
the nearest period within 0.5% of 20 ns, in steps of 2 ps, that sweeps the
``sym_clk`` period, which is how two asynchronous oscillators behave. The
run's first line gives both periods and the phase.

Release 2.0
-----------

Release 2.0 is the 150 MHz grade of release 1.3: ``sym_clk`` at 6.666 ns
(150.02 MHz), 1,050.1 Mb/s of payload each way at 256-QAM, with the function,
register map, ID (0x54480405), cycles and latencies of 1.3 and the die, core,
pins and pin order of 1.0 to 1.3. It is a new layout and a new set of base
masks, made by the 1.0 flow from the 1.3 RTL before the held symbol reset,
which then goes in as a metal-only change (see below), with these settings:

======================== ========== ============================================
setting                  value      effect
======================== ========== ============================================
``SYM_CLK_PERIOD``       6.666 ns   ``sym_clk`` period in both constraint files
``CROSSING_BOUND``       6.666 ns   bound on every crossing and reset input
``FLOORPLAN_OUTLINE``    1.0        die, core and pins of ``flow/outline_1.0.tcl``
``RESET_TREE_FANOUT``    8          planned reset trees, see below
``PORT_REGISTER_SKEW``   0.06 ns    port registers moved towards their mean
                                    arrival in the tree stage, see below
======================== ========== ============================================

The sources are a copy in ``build/g150/src``: the four patches of 1.3, then
``grade/g150.patch``, which sets the first clock of the design description to
6.666 ns and touches nothing else. The bench reads its period from there, so
the same bench judges 1.3 and 2.0. ``make g150-rtl-check`` compares the
grade's RTL files byte for byte with those of the 1.3 copy. The layout is made
in ``build/g150_base`` from a copy without the held reset's patch, and
``eco/reset_assert_edit.tcl`` then adds the held reset on a copy of its routed
database in ``build/g150``, with five spares of island ``south_1``. The
synchronizer's leaf there drives 8 sinks, so the flag's clock comes from the
island's buffer on the branch ``clknet_8_2__f_sym_clk``.

Sign-off runs ``signoff/thp_codec_g150.toml``. Its ``func`` and ``shift``
modes pass both period settings to the constraints, so the grade is timed at
6.666 ns whatever the shell exports. Mode tables of included files add up, so
the modes of 1.0 to 1.3 live in ``signoff/thp_codec.modes.toml``, which only
those four configurations include. The grade's own goals are a period of at
most 6.666 ns, at least 1,050 Mb/s each way in the bench and at most 90 mW on
the workload at the typical corner. Its frozen check keeps the pins, pin order
and outline of the 1.3 final DEF.

Reset trees
~~~~~~~~~~~

With ``scan_mode`` high the reset pins reach the flops directly, and the
bound of one symbol period covers the port, the bypass mux and the whole
distribution. At 6.666 ns the budget after the input delay (the mean clock
arrival, about 1.6 ns) and the recovery time is about 4.5 ns. Fanout repair
had strung up to 35 buffers across the block on the symbol reset, so the
grade builds its reset nets as planned trees in detailed placement. The
reset nets are found before repair and the trees are built after it, once
repair's own buffers on those nets are taken out. A net held against repair
before it runs changes how repair treats tie cells, which once left weak
buffers ahead of the SRAMs' bit-mask pins. Nets driven by a tie (the
``RESET_B`` of flops without a reset) get no tree.

- Every net that drives more than 8 reset pins gets a tree.
- The loads are split in halves along the wider side of their spread until no
  group has more than 8, and each group gets a ``sg13g2_buf_4`` at its
  centre.
- The level above splits those buffers four ways in the same manner, with
  ``sg13g2_buf_8`` at the second level and ``sg13g2_buf_16`` from the third,
  until one buffer drives the tree. Every stage therefore spans about half
  the distance of the stage above it.
- The tree's buffers and nets are dont_touch, so repair neither resizes nor
  rebuffers them. Only the net from the reset bypass to the root is left to
  repair.

The buffers are named ``reset_tree_<net>_<level>_<n>`` and their nets end in
``_net``. ``make g150-reset-trees`` gives each tree's levels, loads, insertion
delay and worst recovery slack from sign-off's extraction. On the grade the
symbol reset's tree has 6 levels and 683 buffers for 3,952 loads, with an
insertion delay of 0.99 to 1.71 ns, and the control reset's 3 levels and 21
buffers for 75 loads (run 25).

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers, and
the grade holds them within 2% of the period of that mean (0.133 ns). The
clock tree builder bounds the skew of the whole tree only, so the tree stage
moves a port register whose arrival is more than ``PORT_REGISTER_SKEW`` from
the mean of its clock's port registers to the leaf of its own branch, within
150 um and with room under the fanout of 8, whose driver comes closest to the
mean. A register never leaves the branch of its clock gate. On the grade two
transmit input registers, 0.406 ns late, moved, and the clock report gives
0.094 ns at the slow corner.

Revision pairs and spare islands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 RTL contains the 16 revision ties, but the idle tie of each pair
drives nothing, so placement leaves it anywhere, and repair merges active ties
into neighbouring ties of the same kind. The ties are therefore dont_touch
from detailed placement on. Once the block is routed and filled, a stage of
its own (``eco/islands.tcl``) places each pair side by side next to the gate
that its active tie feeds, then plans and places the spare islands with the
kinds, ties, names and 150 um coverage rule of release 1.2, finds the
coverage regions from the database, and routes the touched nets. No spare
flop exists while the clock tree is built. The island code is shared with the
1.2 stage (``eco/island_lib.tcl``), whose output is unchanged.

Routing
~~~~~~~

The route stage starts detailed routing from a global route without overflow
over the adjusted capacity, or with at most 4 tracks over it where every such
gcell edge still has free tracks, as the global router states. The
adjustments hold back part of each layer for the detailed router, and the
final stage's count of router violations decides. The grade's released
layout had no overflow (run 25).

Release 3.0
-----------

Release 3.0 is the codec of release 1.3 at 133 MHz for a cost-reduced,
single-link version of the backhaul chip, whose slot between the framer and
the demodulator is narrower. Its die is 1,344.00 x 997.92 um (1,341,204 um2,
10.2% less than 1.0 to 2.0), with the height of 1.3, so every west and east
pin keeps its height. The function, register map, ID (0x54480405), cycles and
latencies are those of 1.3, and every mask is new.

The sources are a copy in ``build/compact/src`` with the four patches of 1.3
and nothing else, ``sym_clk`` at 7.518 ns. As in 2.0, the layout is made in
``build/compact_base`` without the held reset's patch, which then goes in as a
metal-only change in ``build/compact``, with five spares of island
``south_1`` and the clock from the branch ``clknet_7_0__f_sym_clk``. ``make compact-rtl-check``
holds its RTL files byte for byte to those of the 1.3 copy. Sign-off runs
``signoff/thp_codec_compact.toml`` (``thp_codec-compact``), which includes the
compact's limits (those of 1.0 with the die's width, height and area and a
power of at most 75 mW in place of 1.0's area), the shared settings, the
modes of 1.0 to 1.3 and the compact's feed points. Its frozen check keeps
the pin order of the 1.3 DEF on every edge across the two outlines.

Outline and pins
~~~~~~~~~~~~~~~~

``scripts/compact_outline.py`` writes ``flow/outline_compact.tcl`` from the
die and the pins of 1.0 to 1.3. The core keeps 1.0's margins (1,323.84 x
975.24 um). West pins stay where they are, east pins move with the east edge
at their heights, and the 97 south pins keep their order, spread over the
narrower core in proportion (0.8966 of their distance from the core's west
edge) on the Metal2 tracks, at least 0.96 um apart.

Floorplan
~~~~~~~~~

The west strip is sized by the wires of the 285 read bits and the turns at
the stack's west end, so it keeps its 1.0 width and the stack its 230.40 um
from the west edge. The 152.64 um come out of the receive column, which
becomes an L. Each region is sized from its units' synthesized area, scan
flops counted:

================ ============================ =========== =========== ===========
region           size (um)                    cells (um2) fill, plan  placed
================ ============================ =========== =========== ===========
north band       full width, 219.24 high      166,720     56.9%       59.9%
receive, upper   319.04 x 756.00, east of     206,481     64.8%       68.2%
                 the stack
receive, lower   330.88 x 234.36, under the
                 stack's east end
south            673.92 x 234.36              92,072      58.3%       62.0%
west strip       as 1.0                       28,662      24.9%       27.2%
stack channels   as 1.0                       32,659      27.7%       36.5%
================ ============================ =========== =========== ===========

The band's height comes from ``FLOORPLAN_NORTH_FILL`` (0.58) and the lower
part's width from ``FLOORPLAN_RECEIVE_FILL`` (0.65). The floorplan check
holds placement to 70% in each region, as in 1.0, and the final layout,
which adds the trees, repair, hold cells and spares, to 80%.

Routing is the limit of this die, not timing. The compact carries the wires
of 1.0 on 10% less area, and every wire between the receive column's lower
part and the add-compare-select above it climbs through the 319 um of the
column beside bank 0's strip. The wiring plan is:

- The metric buses from the branch metrics to add-compare-select, the survivor
  write buses to the stack's east end and bank 0's read words to the
  traceback and the output keep to Metal4 and Metal5.
- Lanes without rows, so without rails or strap vias: 36 um at the stack's
  east end, reaching down beside bank 0's strip, and a turn for bank 0's read
  words at the west end, down into the top rows of the south region.
- The placer swells cells where the routes would fill more than 90% of the
  capacity (``PLACEMENT_ROUTE_TARGET``).
- The global router keeps 0.40 of Metal2 and Metal3 back for the detailed
  router, where 1.0 keeps 0.65 and 0.5, and routes without weighing nets by
  slack, since the timing has room.

The plan asks for a global route without overflow before detailed routing.
The floorplans tried came down to 1 track over at a 0% cut after the tree,
but the route stage's repair leaves 3, at the stack's corners, so the
compact lets the detailed router take up to 8 tracks where every such gcell
edge keeps free tracks. Detailed routing ends without violations. The miss
is listed with the open items.

Layout
~~~~~~

``make compact`` runs the flow of 2.0 at 7.518 ns with the compact's
settings in ``grade/compact.mk``: the planned reset trees, the port
registers held to their mean, scan chains stitched afresh by location
(566, six of 565, and 104 flops), and the island and revision-pair stage
after fill. Hold repair takes a margin of 0.19 ns in the tree stage and after
detailed routing. The largest gap between the flow's hold and sign-off's on
2.0 was 0.135 ns, on input-port paths, whose reference register the
constraints pick before the flow has parasitics but after sign-off has.
Register paths differ by at most 0.045 ns.

The receive column is too full for four of its 19 planned islands, which
find no room even in a window of 300 x 200 um, so the stage leaves them out
and lists them (``ISLANDS_MAY_MISS``). 61 islands carry 1,586 spare cells,
and the farthest cells of the north, south and receive regions lie 161.3,
157.3 and 206.8 um from an island of their region, beyond the 150 um rule.

Crosstalk
~~~~~~~~~

``make glitch-check`` takes every net that reaches a ``RESET_B`` or clock
pin, and its couplings in sign-off's SPEF at the fast corner. A victim held
by its driver with resistance R and total capacitance C gets from each
aggressor with coupling Cc and edge t a peak of (R Cc / t)(1 - exp(-t / RC))
of the supply, and the peaks of all aggressors add. R comes from the fast
Liberty's delay slope over load, t from the timer at the aggressor's driver.
The bar is 20% of the supply, since the kit's Liberty has no noise-immunity
tables. The check fails on a miss, on a net that the SPEF leaves out and on
an unread line. Clock-gate enables are listed but not held to the bar. The
nets that missed in a compact laid out without it get double spacing
(``flow/compact_spaced_nets.txt``).
