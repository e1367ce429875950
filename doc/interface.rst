thp_codec interface
===================

This is what the chip sees of ``thp_codec``: its ports, its register map and
the protocol of the register port. Together with the specification it is
meant to be complete enough to write a testbench from.

It covers the four releases of the block. Release 1.1 adds one register,
the receive symbol count RX_COUNT, and raises the version field of ID. Release
1.2 raises the version field again and changes nothing else that the chip
sees. Release 1.3 adds the sticky status flag RX_LOST at STATUS bit 4 and
raises the version field to 0x04. Ports, protocol and every other register are
the same as in release 1.0.

Ports
-----

Every input goes first to a register and every output comes straight from one.

================= ==== ==== ========= ====== =============================================
port              dir  bits clock     edge   meaning
================= ==== ==== ========= ====== =============================================
``tx_pld_valid``  in   1    sym_clk   west   a payload word is present
``tx_pld_data``   in   7    sym_clk   west   payload word, packed low first
``rx_pld_valid``  out  1    sym_clk   west   a decoded payload word is present
``rx_pld_data``   out  7    sym_clk   west   decoded payload word, 0 while not valid
``tx_sym_valid``  out  1    sym_clk   east   a precoded symbol is present
``tx_sym_i``      out  10   sym_clk   east   precoded symbol, in-phase rail
``tx_sym_q``      out  10   sym_clk   east   precoded symbol, quadrature rail
``rx_sym_valid``  in   1    sym_clk   east   an equalized symbol is present
``rx_sym_i``      in   12   sym_clk   east   equalized symbol, in-phase rail
``rx_sym_q``      in   12   sym_clk   east   equalized symbol, quadrature rail
``reg_req``       in   1    ctl_clk   south  request, held until acknowledged
``reg_write``     in   1    ctl_clk   south  1 for a write
``reg_addr``      in   8    ctl_clk   south  register address
``reg_wdata``     in   32   ctl_clk   south  write data
``reg_ack``       out  1    ctl_clk   south  one-cycle acknowledge
``reg_rdata``     out  32   ctl_clk   south  read data, valid while ``reg_ack`` is high
``scan_en``       in   1    both      south  scan shift enable, clock-gate test enable
``scan_mode``     in   1    both      south  scan mode, bypasses the reset synchronizers
``scan_in``       in   8    both      south  scan chain inputs
``scan_out``      out  8    both      south  scan chain outputs
``sym_clk``       in   1              south  symbol clock, 133 MHz (150 MHz in 2.0)
``ctl_clk``       in   1              south  control clock, 50 MHz
``sym_rst_n``     in   1              south  symbol-domain reset, active low
``ctl_rst_n``     in   1              south  control-domain reset, active low
================= ==== ==== ========= ====== =============================================

There is no backpressure. The payload and symbol streams take one word per
``sym_clk`` cycle at most, with any gaps. Valid words are taken only while
their path is enabled. Words offered while a path is disabled are dropped, and
so are words offered while the symbol domain is in reset. The precoder counts
only valid symbols, so every symbol period on the line must carry one. Gaps in
``tx_sym_valid`` must not reach the line.

Register port protocol
----------------------

The requester drives ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` on ``ctl_clk`` and holds all four until it samples ``reg_ack``
high. ``reg_rdata`` is valid in that same cycle, and is 0 after a write. The
requester may present the next request from the following cycle. ``reg_ack``
is high for exactly one cycle for each request.

Every register lives in the symbol domain, and the crossing is a four-phase
handshake:

1. The idle control side captures the request into held registers and raises
   a request level, which is synchronized into the symbol domain.
2. The symbol side performs the access in one ``sym_clk`` cycle, loads its
   read-data register and raises an acknowledge level, which is synchronized
   back.
3. The control side captures the read data into ``reg_rdata``, pulses
   ``reg_ack`` and drops the request level.
4. The symbol side drops its acknowledge when it sees the request low. The
   control side takes no new request until it sees the acknowledge low and,
   in any case, not at the two ``ctl_clk`` edges after a ``reg_ack``, because
   its input registers still hold the old request then.

With ``sym_clk`` at 133 MHz, ``reg_ack`` rises 4 or 5 ``ctl_clk`` cycles after
the edge that samples ``reg_req``, and back-to-back transfers, each presented
in the cycle after the requester samples ``reg_ack``, follow every 6 or 7
cycles. At 150 MHz three ``sym_clk`` periods (19.998 ns) fit in one
``ctl_clk`` cycle, so ``reg_ack`` rises after 4 cycles and transfers follow
every 6. After a reset the first ``reg_ack`` comes no earlier than the tenth
``ctl_clk`` edge after ``ctl_rst_n`` rises and the eighth after ``sym_rst_n``
rises. Held request data and read data are stable whenever the other domain
samples them, because they are qualified by the synchronized levels.

Register map
------------

Addresses count 32-bit registers. An address that is not listed reads 0 and
ignores writes, and so does 0x08 in release 1.0. Taps beyond L = 5 (addresses
0x15 to 0x17, 0x25 to 0x27, 0x35 to 0x37) are not listed.

======= ============== ====== ======================================================== ==================
address name           access fields                                                   reset
======= ============== ====== ======================================================== ==================
0x00    ID             RO     31..16 0x5448, 15..8 version, 7..0 tap count L           0x54480405 (1.3)
                              (version 0x04 in release 1.3, 0x03 in release 1.2,       0x54480305 (1.2)
                              0x02 in release 1.1, 0x01 in release 1.0)                0x54480205 (1.1)
                                                                                       0x54480105 (1.0)
0x01    CTRL           RW     0 TX_EN, 1 RX_EN, 2 LMS_EN                                0
0x02    MODE           RW     1..0 QAM mode: 0 16-QAM, 1 64-QAM, 2 256-QAM             0
0x03    BANK           RW     0 selected bank (0 A, 1 B). A write applies the bank     0
0x04    STATUS         RO/W1C 0 TX_ACTIVE, 1 RX_ACTIVE, 2 BANK_A_BUSY,                  0x00000004
                              3 BANK_B_BUSY, 4 RX_LOST (from release 1.3),
                              8 MODE_REFUSED, 9 TAP_REFUSED
0x05    SWITCH_COUNT   RO     31..0 transmit count of the first X of the last switch   0
0x06    TX_COUNT       RO     31..0 symbols sent since reset                           0
0x07    LMS_CTRL       RW     3..0 step exponent mu, 8 CLEAR (write 1, reads 0)         0
0x08    RX_COUNT       RO     31..0 symbols received since reset (from release 1.1)    0
0x10+k  TAP_A[k+1]     RW     9..0 real part, 25..16 imaginary part of tap k+1         0
0x20+k  TAP_B[k+1]     RW     as TAP_A                                                 0
0x30+k  LMS_EST[k+1]   RO     15..0 AI[k+1] bits 23..8, 31..16 AQ[k+1] bits 23..8      0
======= ============== ====== ======================================================== ==================

k runs from 0 to L-1. Unused bits read 0. Tap fields are two's complement with
8 fraction bits.

From release 1.2 on, each bit of the version field is driven by one of a pair
of tie cells, high or low, beside the read-data register. A later release
that changes the metal layers only can therefore still give itself a new
version by moving a bit to the other tie of its pair.

Status bits:

- TX_ACTIVE is 1 while a valid word is anywhere in the transmit pipeline
  before the X register.
- RX_ACTIVE reads 1 in an access cycle that ends at most 320 edges after the
  edge at which the last taken symbol's input register loaded.
- BANK_A_BUSY and BANK_B_BUSY are 1 while the bank is in use: selected, or
  the bank of X or of X1.
- MODE_REFUSED and TAP_REFUSED are sticky and cleared by writing 1 to them.
- RX_LOST (release 1.3) is sticky and cleared by writing 1 to bit 4. It is set
  by receive traffic, as described below.

Receive symbol count (from release 1.1):

- RX_COUNT counts the equalized symbols that the receive path takes. A
  symbol is taken when ``rx_sym_valid`` is high at a rising edge of
  ``sym_clk`` while RX_EN is set. This is the same input valid that keeps
  RX_ACTIVE high, so symbols dropped while the path is disabled or the
  symbol domain is in reset are not counted.
- The count steps one ``sym_clk`` edge after the edge that takes the symbol
  and wraps from 2^32-1 to 0. For example, a burst of 1,000 symbols after a
  symbol reset, with any gaps, reads 1,000 once the burst is over.
- Only the symbol reset clears RX_COUNT. The control reset, CLEAR in
  LMS_CTRL and writes to CTRL or MODE leave it unchanged. Writes to 0x08 are
  ignored.

Receive loss flag (release 1.3):

- RX_LOST is the complement of RX_COUNT. A symbol presented at a rising edge
  of ``sym_clk`` while the symbol domain is out of reset is taken and counted
  if RX_EN is set, and lost if RX_EN is clear. A lost symbol sets RX_LOST. Both
  are judged on the same RX_EN value in the same cycle, so every such symbol
  does exactly one of the two. This includes the symbols presented after a
  symbol reset before software first sets RX_EN.
- A symbol lost at edge t sets RX_LOST at edge t + 1. A STATUS read whose
  access cycle ends at edge t + 2 or later returns it, and one whose access
  cycle ends at edge t + 1 or earlier does not.
- A write to STATUS with bit 4 set clears RX_LOST at the end of its access
  cycle (edge w), unless a symbol was lost at edge w - 1: the loss wins and
  the flag stays set. A symbol lost at edge w sets the flag again at w + 1.
- Only the symbol reset and the clearing write clear RX_LOST. Symbols
  presented while the symbol domain is in reset are neither counted nor lost.

Where requests meet
-------------------

Only one register access is in progress at a time, so requests never meet each
other. They meet the datapaths as follows. The rows on RX_COUNT apply from
release 1.1 on, those on RX_LOST to release 1.3. Edge E is the first edge of
``sym_clk`` at which the symbol registers load after a symbol reset (see the
specification, section Resets).

======================================== ==============================================================
case                                     outcome
======================================== ==============================================================
write to a tap of the bank in use        refused, the tap keeps its value, TAP_REFUSED is set
write to a tap of the other bank         done in the access cycle; 3H1 follows one cycle later
APPLY (write to BANK)                    the select changes in the access cycle, and every X produced
                                         after it uses the new bank
APPLY while a switch is in flight        the last APPLY wins. SWITCH_COUNT takes the count of the
                                         first X whose bank differs from the previous X's bank
APPLY of the selected bank               no change
write to MODE while a path is enabled    refused, MODE keeps its value, MODE_REFUSED is set
or active, or with bits 1..0 equal to 3
write to CTRL                            done in the access cycle. A path disabled mid-stream still
                                         outputs the words already taken
read of LMS_EST while it updates         the old or the new pair, both rails from the same cycle
read of TX_COUNT or STATUS in traffic    the value in the access cycle
write of LMS_CTRL with CLEAR set         accumulators and the updater's symbol counter cleared, pass
                                         ended. RX_COUNT is unchanged
read of RX_COUNT in traffic              the value in the access cycle. A read whose access cycle is
                                         the cycle in which the count steps returns the value before
                                         the step
RX_EN cleared while symbols arrive       symbols presented while RX_EN is 0 are not counted, and
                                         counting resumes with the first symbol taken after RX_EN is
                                         set again. RX_EN changes at the end of the access cycle of
                                         the CTRL write
any transfer across sym_rst_n            the request is held, then carried out after the reset
                                         ends; ``reg_ack`` does not rise while the symbol domain
                                         is in reset. A write that was carried out before the reset
                                         is carried out again afterwards
read of RX_COUNT across sym_rst_n        repeated after the reset like every request, so it returns
                                         the count after the reset, that is the symbols taken since
                                         the reset ended
any transfer across ctl_rst_n            ``reg_ack`` and ``reg_rdata`` clear. A write in flight takes
                                         effect at most once; the requester must issue it again
ctl_rst_n while symbols are counted      RX_COUNT unchanged, and counting goes on
clearing write to STATUS (bit 4) in the  the loss wins: RX_LOST stays set. A loss at the edge that
cycle of a loss                          ends the access cycle sets it again one edge later
RX_EN changing while symbols arrive      each symbol is counted or lost, exactly one. A symbol at the
                                         edge that ends the CTRL write's access cycle is judged with
                                         the old RX_EN, those after it with the new one
clearing write to STATUS pending across  carried out again after the reset, with its access cycle
sym_rst_n                                ending at edge E + 2. A symbol lost at edge E sets RX_LOST
                                         at E + 1 and the repeated write clears it at E + 2. A symbol
                                         lost at E + 1 or later leaves RX_LOST set
symbols before RX_EN is first set        lost: RX_LOST is set, since the symbol reset clears RX_EN
ctl_rst_n while symbols are lost         RX_LOST unchanged, and losses go on setting it
request in the first cycle after a reset taken once the control side has seen the acknowledge low,
                                         at most four ``ctl_clk`` cycles later
======================================== ==============================================================

Because a request pending at a symbol reset is repeated, every command
register is idempotent: writing BANK, CTRL, MODE or LMS_CTRL twice has the
effect of writing it once. A repeated W1C write to STATUS clears nothing new
of MODE_REFUSED and TAP_REFUSED, which only register accesses set. RX_LOST is
set by traffic, so a repeated clearing write also clears the losses of the
first cycles after a symbol reset, as the table gives.
