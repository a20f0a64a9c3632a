.. ==========================================================================
.. interface.rst : ports, buses and registers of Redshank-ED
.. ==========================================================================

=====================================
Redshank-ED Ports and Registers
=====================================

1. Levels and ports
===================

Redshank-ED has two levels. The top ``redshank`` holds the AXI4-Lite port, the
register bus to the lanes, the lane select and the histogram engine. Eight
copies of the lane partition ``redshank_lane`` are placed along the south edge.
All resets are active low, asserted asynchronously and released synchronously
inside the block. Every output is driven by a register of the clock named
with it. The one exception is ``smp_valid``, which is also gated by the lane's
core_clk reset synchronizer so that it falls in the cycle in which a FIFO
reset is asserted.

1.1 Top ports
-------------

The ports of ``redshank`` are listed in the following table. Lane k receives
``phy_symbols[96k +: 96]``, ``phy_samples[48k +: 48]``, ``rxclk_f_k``,
``rxclk_h_k`` and ``rx_rst_n_k`` and drives ``err_trigger[k]``.

================================ === ========== ====== ==============================
Port                             Dir Clock      Edge   Function
================================ === ========== ====== ==============================
core_clk                         in             north  core clock, 1.125 GHz
axi_clk                          in             north  register clock, 562.5 MHz
core_rst_n                       in             north  core reset
axi_rst_n                        in             north  register reset
s_axi_awaddr[15:0]               in  axi_clk    north  write address
s_axi_awvalid                    in  axi_clk    north
s_axi_awready                    out axi_clk    north
s_axi_wdata[31:0]                in  axi_clk    north  write data
s_axi_wstrb[3:0]                 in  axi_clk    north  byte strobes
s_axi_wvalid                     in  axi_clk    north
s_axi_wready                     out axi_clk    north
s_axi_bresp[1:0]                 out axi_clk    north  write response
s_axi_bvalid                     out axi_clk    north
s_axi_bready                     in  axi_clk    north
s_axi_araddr[15:0]               in  axi_clk    north  read address
s_axi_arvalid                    in  axi_clk    north
s_axi_arready                    out axi_clk    north
s_axi_rdata[31:0]                out axi_clk    north  read data
s_axi_rresp[1:0]                 out axi_clk    north  read response
s_axi_rvalid                     out axi_clk    north
s_axi_rready                     in  axi_clk    north
rxclk_f_0 .. rxclk_f_7           in             south  word clock at 53.125 GBd
rxclk_h_0 .. rxclk_h_7           in             south  word clock at 26.5625 GBd
rx_rst_n_0 .. rx_rst_n_7         in             south  receive reset of lane k
phy_symbols[767:0]               in  word clk   south  decided symbols
phy_samples[383:0]               in  word clk   south  ADC samples
err_trigger[7:0]                 out word clk   south  error trigger of lane k
scan_clk                         in             west   scan shift clock, 100 MHz
scan_en                          in             west   scan shift enable
test_mode                        in             west   selects scan_clk at every clock root
scan_in[7:0]                     in  scan_clk   west   scan chain inputs
scan_out[7:0]                    out scan_clk   west   scan chain outputs
================================ === ========== ====== ==============================

The word clock of lane k is ``rxclk_f_k`` while the lane's RATE is 0 and
``rxclk_h_k`` while it is 1.

1.2 Lane ports
--------------

The ports of ``redshank_lane`` are listed in the following table.

================================ === ========== ====== ==============================
Port                             Dir Clock      Edge   Function
================================ === ========== ====== ==============================
rxclk_f                          in             south  word clock at 53.125 GBd
rxclk_h                          in             south  word clock at 26.5625 GBd
rx_rst_n                         in             south  receive reset
phy_symbols[95:0]                in  word clk   south  48 decided symbols
phy_samples[47:0]                in  word clk   south  eight 6-bit ADC samples
err_trigger                      out word clk   south  error trigger
core_clk                         in             north  core clock
core_rst_n                       in             north  core reset
axi_clk                          in             north  register clock
axi_rst_n                        in             north  register reset
smp_data[79:0]                   out core_clk   north  sample bus, eight entries
smp_valid                        out core_clk   north  sample bus word valid
csr_sel                          in  axi_clk    north  register bus select
csr_write                        in  axi_clk    north  1 for a write
csr_addr[7:0]                    in  axi_clk    north  register word address
csr_wdata[31:0]                  in  axi_clk    north  write data
csr_rdata[31:0]                  out axi_clk    north  read data
csr_ack                          out axi_clk    north  answer strobe
csr_err                          out axi_clk    north  answer is an error
scan_clk                         in             west   scan shift clock
scan_en                          in             west   scan shift enable
test_mode                        in             west   selects scan_clk at every clock root
scan_in[7:0]                     in  scan_clk   west   scan chain inputs
scan_out[7:0]                    out scan_clk   east   scan chain outputs
================================ === ========== ====== ==============================

``scan_out`` is driven low in the RTL. The scan chains are stitched in the
layout and are tested by the scan shift simulation.

2. PHY data
===========

2.1 Symbols
-----------

A word holds 48 symbols in time order. Symbol j (j = 0 to 47) is
``phy_symbols[2j+1:2j]``, and symbol 0 is the earliest. A symbol is the
decided level index, 0 for the lowest eye level to 3 for the highest, in
plain binary. The PHY presents a new word at every rising edge of the word
clock at the lane's pin, and the data may change at that edge.

2.2 Samples
-----------

Sample i (i = 0 to 7) is ``phy_samples[6i+5:6i]``, an unsigned ADC code
from 0 to 63. Sample i is taken at symbol 6i of the same word, so the eight
samples measure symbols 0, 6, 12, 18, 24, 30, 36 and 42.

2.3 Error trigger
-----------------

``err_trigger`` is high for one word clock for each event that meets the
trigger rule of section 6.4 of the specification: a word with enough symbol
errors, or, with TRIG_LEVEL 0 in release 1.3 and later, a loss of lock. It
rises at most five word clocks after the word (for a loss of lock, the fourth
bad word) reaches the lane's pins.

3. Sample bus
=============

Each lane drives its sample bus on core_clk. ``smp_valid`` is high in every
cycle in which ``smp_data`` holds a new word. Entry i is
``smp_data[10i+9:10i]`` and belongs to sample i of one received word. The
fields of an entry are given in the following table. The entry is also the
histogram bin number.

========= ======== ==============================================
Bits      Field    Content
========= ======== ==============================================
9:8       previous reference level of symbol 6i-1 (symbol 47 of the
                   previous word for i = 0)
7:6       current  reference level of symbol 6i
5:0       code     ADC code of sample i
========= ======== ==============================================

Only words received while the lane is locked reach the sample bus. Words
leave in the order in which they were received, and none is dropped.

4. Register bus
===============

The top reaches the lane registers over one shared request bus with a select
per lane. The top drives ``csr_sel`` of one lane high for exactly one
axi_clk cycle with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid in
that cycle. The lane answers with ``csr_ack`` high for exactly one cycle, two
cycles later: a request in cycle n is answered in cycle n+2. ``csr_rdata``
holds the read data of a read and 0 for a write, and ``csr_err`` is high when
the access was refused. Outside its answer cycle a lane drives all three
outputs to 0, so the top combines the eight lanes with an OR. The top starts
no new request before the answer of the last one. A write with
``csr_err`` high has no effect.

5. AXI4-Lite port
=================

5.1 Transfers
-------------

The slave handles one transfer at a time. A write starts when both its
address and its data have been accepted, in either order. AWREADY, WREADY
and ARREADY stay high while BVALID or RVALID waits, so a new address or data
word is taken then and held, and the held transfer is performed after the
response has been taken. If a read address
and a complete write are both pending in one cycle, the write is performed
first and the read is performed after it, so a read of the written register
returns the new value. Addresses are byte addresses, and every register is a
32-bit word.

The response codes are given in the following table.

====== ====== ============================================================
Code   Name   Given for
====== ====== ============================================================
2'b00  OKAY   a performed access
2'b10  SLVERR an access that was refused: see the register tables and
              section 5.3
2'b11  DECERR an address outside the map, or with bits 1:0 not zero
====== ====== ============================================================

A write whose ``s_axi_wstrb`` is not 4'b1111 is not performed and gets
SLVERR. A refused or undecoded read returns ``s_axi_rdata`` = 0.

5.2 Address map
---------------

The address map is given in the following table.

================= ================= ========================================
Address           Size              Content
================= ================= ========================================
0x0000 - 0x001F   8 words           top registers (section 7)
0x1000 - 0x1FFF   1,024 words       histogram window (section 8)
0x4000 - 0x5FFF   8 x 256 words     lane k at 0x4000 + k x 0x400 (section 9)
================= ================= ========================================

Lane register r of lane k is at byte address 0x4000 + k x 0x400 + 4r, and
reaches the lane as ``csr_addr`` = r.

5.3 Accesses and resets
-----------------------

While axi_rst_n is asserted, the port accepts no transfer. Every ready and
valid output is low from the first axi_clk edge after axi_rst_n is
asserted, because the outputs are registers reset through the reset
synchronizer, so BVALID or RVALID can be high until that edge. A transfer in progress when axi_rst_n is asserted is
lost. Counting the first axi_clk edge after axi_rst_n rises as the first,
AWREADY, WREADY and ARREADY rise at the third edge, so the first address
and data are taken at the fourth.

The histogram registers and the window are served by the core_clk domain. An
access to them while that domain is in reset (HIST_STATUS.CORE_RESET = 1)
gets SLVERR. If core_rst_n is asserted after such an access has been
accepted and before it has been answered, the access ends with SLVERR and
read data 0, and any reply of the core side to it is discarded. In release
3.0 this holds for assertions from two axi_clk periods before the handshake
edge to two periods before the response edge. An access that core_rst_n
meets in the last two periods ends as the core side answered it: with OKAY
and the core's value where the core side had answered before its ready
register fell, and otherwise with SLVERR and read data 0. A HIST_STATUS read
whose handshake edge is followed by a core_rst_n assertion before the next
core_clk edge reads CORE_RESET with OKAY after 2 axi_clk cycles
(*Redshank-ED Design Specification*, section 13.11).

The lane registers are served by the lane's axi_clk domain and never wait
for the lane's receive side. A write to CTRL or CMD of a lane whose receive
side is in reset (STATUS.RX_RESET = 1) gets SLVERR and has no effect.

6. Accesses that meet
=====================

The outcome where requests can meet on one register or resource is given in
the following table.

======================================== ================================================
Case                                     Outcome
======================================== ================================================
AXI write and read to one register in    the write is performed first, the read returns
one cycle                                the new value
window read while RUNNING or CLEARING    SLVERR, read data 0, nothing changes
HIST_CTRL START, CLEAR, or START with    SLVERR, no effect
CLEAR while RUNNING or CLEARING
HIST_CTRL START with CLEAR while         accepted; the engine copies HIST_LANE and
neither RUNNING nor CLEARING             HIST_WORDS, clears, and starts the run at the
                                         edge at which CLEARING falls (section 7.7 of
                                         the specification)
HIST_CTRL STOP at any time               accepted; RUNNING falls at once. During the
                                         clear of a START with CLEAR, and at the edge
                                         at which its run would start, STOP cancels
                                         that run: RUNNING, DONE and HIST_COUNT stay 0
HIST_LANE or HIST_WORDS written during   accepted; the run keeps the values copied by
the clear of a START with CLEAR          the START with CLEAR write
window read during the clear of a START  SLVERR, read data 0, nothing changes
with CLEAR
HIST_STATUS read during the clear of a   CLEARING = 1, RUNNING = 0, DONE = 0 until
START with CLEAR                         CLEARING falls, then RUNNING = 1, or
                                         DONE = 1 for a length of 0, or all 0 for a
                                         run that STOP cancelled (table in section
                                         7.7 of the specification)
core_rst_n during the clear of a START   the clear stops and the run never starts
with CLEAR                               (section 7.7 of the specification)
axi_rst_n during the clear of a START    the clear and the run go on with the copied
with CLEAR                               values; HIST_LANE and HIST_WORDS return to 0
HIST_LANE or HIST_WORDS written while    accepted; the running run keeps the values
RUNNING                                  that it loaded at START
same bin hit in consecutive cycles, or   every hit is counted (forwarding, section 7.3 of
two cycles apart, or two halves of one   the specification)
row
CTRL written while STATUS.RATE_BUSY = 1  accepted; the last value written is applied when
                                         the switch in progress has completed
CTRL or CMD written while RX_RESET = 1   SLVERR, no effect
CTRL or CMD write that axi_rst_n meets   applied if its response was raised before the
                                         assertion, except a CTRL value stored while
                                         RATE_BUSY = 1, which is discarded; one met
                                         before its response may take effect or not.
                                         No busy flag is left set
CMD written while CMD_BUSY = 1           SLVERR, no effect
snapshot register read while CMD_BUSY    SLVERR, read data 0
access to a domain in reset              section 5.3
======================================== ================================================

7. Top registers
================

The top registers are listed in the following table. Reserved bits read 0
and ignore writes. A write to a read-only register gets SLVERR.

======= =========== ==== ========== ==================================================
Address Name        Type Reset      Fields
======= =========== ==== ========== ==================================================
0x0000  ID          RO   0x52530102 [31:16] DESIGN, [15:8] RELEASE, [7:0] REVISION
0x0004  HIST_CTRL   WO   0          [0] START, [1] STOP, [2] CLEAR; reads 0
0x0008  HIST_STATUS RO   0          [0] RUNNING, [1] CLEARING, [2] DONE,
                                    [3] CORE_RESET, [15:8] SAT (one per slot)
0x000C  HIST_LANE   RW   0          [2:0] lane to be binned by the next run
0x0010  HIST_WORDS  RW   0          [31:0] words to be binned by the next run
0x0014  HIST_COUNT  RO   0          [31:0] words binned by the current or last run
0x0018  HIST_HIGH   RO   0          [2:0] bits 34:32 of the last window read
0x001C  HIST_SLOTS  RO   8          [3:0] number of slots
======= =========== ==== ========== ==================================================

The fields of ID are given in the following table. Releases 1.1 and 1.2
have the same register function and the same identifiers; the following
table gives both identifiers by release. Firmware tells whether a lane has
the loss-of-lock trigger (TRIG_LEVEL 0, specification section 6.4) by
LANE_ID's FUNCTION field (section 7).

=============== ============ ============
Release         ID           LANE_ID
=============== ============ ============
1.0             0x52530100   0x4C4E0100
1.1 and 1.2     0x52530101   0x4C4E0100
1.3             0x52530102   0x4C4E0101
=============== ============ ============

The fields of ID:

======== ======== ============================================================
Field    Bits     Value
======== ======== ============================================================
DESIGN   31:16    0x5253 (ASCII "RS")
RELEASE  15:8     0x01
REVISION 7:0      0x02 in release 1.3, 0x01 in releases 1.1 and 1.2,
                  0x00 in release 1.0
======== ======== ============================================================

HIST_CTRL accepts one of START, STOP and CLEAR, or START with CLEAR (0x5),
which clears the histogram and then starts a run without a second write.
Release 1.0 refuses 0x5 with SLVERR. A write of 0 gets OKAY and does
nothing. Every other combination gets SLVERR.

HIST_LANE and HIST_WORDS are axi_clk registers, cleared by axi_rst_n. START
copies them into the engine, whose copies are cleared only by core_rst_n.
HIST_STATUS, HIST_COUNT and HIST_HIGH are read from the core_clk domain.
While that domain is in reset, HIST_STATUS reads CORE_RESET = 1 and all
other fields 0, and HIST_CTRL, HIST_COUNT and HIST_HIGH get SLVERR.

8. Histogram window
===================

Word b of the window (byte address 0x1000 + 4b) reads bin b, summed over all
slots. The sum has 35 bits. The read returns bits 31:0 and loads bits 34:32
into HIST_HIGH. Writes to the window get SLVERR. A read while RUNNING or
CLEARING gets SLVERR. A read made after RUNNING has fallen returns every hit
of the run.

9. Lane registers
=================

The lane registers are listed in the following table by word address
(``csr_addr``). Pairs marked LO and HI hold bits 31:0 and the bits above 31
of one value. Addresses not listed read 0 with an error (SLVERR at the AXI
port) and writes to them or to read-only registers are refused in the same
way. Reserved bits read 0 and ignore writes: CTRL keeps bits 13:8 and 2:0
and CMD bits 1:0, so a CMD write of 0x4 does nothing and one of 0x5 is a
SNAPSHOT.

============ ============== ==== ============ ========================================
Word address Name           Type Reset        Fields
============ ============== ==== ============ ========================================
0x00         LANE_ID        RO   0x4C4E0101   fixed identifier, fields below
0x01         CTRL           RW   0            [0] RATE, [1] PATTERN, [2] TRIG_EN,
                                              [13:8] TRIG_LEVEL
0x02         STATUS         RO   0            [0] LOCKED, [1] RATE_BUSY,
                                              [2] RATE_APPLIED, [3] RX_RESET,
                                              [4] CMD_BUSY
0x03         CMD            WO   0            [0] SNAPSHOT, [1] CLEAR; reads 0
0x08, 0x09   WORDS LO, HI   RO   0            locked words, 48 bits
0x0A, 0x0B   SYMBOLS LO, HI RO   0            symbols checked, 48 bits
0x0C, 0x0D   SYM_ERR LO, HI RO   0            symbol errors, 48 bits
0x0E, 0x0F   EYE0_ERR       RO   0            errors across the lower eye, 48 bits
0x10, 0x11   EYE1_ERR       RO   0            errors across the middle eye, 48 bits
0x12, 0x13   EYE2_ERR       RO   0            errors across the upper eye, 48 bits
0x14, 0x15   BIT_ERR        RO   0            bit errors, 48 bits
0x16         RELOCKS        RO   0            losses of lock, 32 bits
0x40 + 8c    COUNT LO       RO   0            samples of class c, 36 bits
0x41 + 8c    COUNT HI       RO   0
0x42 + 8c    SUM LO         RO   0            sum of codes of class c, 42 bits
0x43 + 8c    SUM HI         RO   0
0x44 + 8c    SQUARES LO     RO   0            sum of squared codes of class c, 48 bits
0x45 + 8c    SQUARES HI     RO   0
============ ============== ==== ============ ========================================

LANE_ID has the fields given in the following table. Firmware tells a
lane's function revisions apart by its low byte.

======== ======== ============================================================
Field    Bits     Value
======== ======== ============================================================
NAME     31:16    0x4C4E (ASCII "LN")
VERSION  15:8     0x01
FUNCTION 7:0      0x01 in release 1.3 (loss-of-lock trigger at TRIG_LEVEL 0),
                  0x00 in releases 1.0 to 1.2
======== ======== ============================================================

Registers from 0x08 upward are snapshot registers. They hold the values that
the last SNAPSHOT took, and 0 after rx_rst_n or before the first SNAPSHOT.
Class c (0 to 15) is 4 x previous level + current level. Words 0x46 + 8c and
0x47 + 8c read 0 without an error.

CTRL fields are explained in the following table.

=========== ====== ===================================================
Field       Reset  Meaning
=========== ====== ===================================================
RATE        0      0 selects rxclk_f (53.125 GBd), 1 selects rxclk_h
PATTERN     0      0 selects PRBS13Q, 1 selects PRBS31Q
TRIG_EN     0      1 enables err_trigger
TRIG_LEVEL  0      symbol errors in one word that fire the trigger
                   (1 to 63); 0 fires at each loss of lock instead
                   (release 1.3; in releases 1.0 to 1.2, 0 acts as 1)
=========== ====== ===================================================

CTRL reads back the value last written. After axi_rst_n alone it reads 0
until it is written again, while the receive side keeps the controls that it
last loaded (STATUS shows the applied rate and the lock). After rx_rst_n it
reads 0, because the receive side has returned to its reset controls.

STATUS fields are explained in the following table.

=============== ==================================================================
Field           Meaning
=============== ==================================================================
LOCKED          the checker is locked (section 6.2 of the specification)
RATE_BUSY       a control load or a rate switch is in progress
RATE_APPLIED    the rate in use by the word clock
RX_RESET        the receive side is in reset or has not yet left it. The receive
                side's reset flag falls at the third word clock edge after
                rx_rst_n rises, and RX_RESET falls within three axi_clk edges
                after that word clock edge (five in release 3.0, *Redshank-ED
                Design Specification*, section 13.11). CTRL writes are
                accepted from then
CMD_BUSY        a SNAPSHOT or CLEAR command is in progress
=============== ==================================================================

CMD starts a command on the receive side at the next word boundary. SNAPSHOT
copies every counter and statistic into the snapshot registers. CLEAR sets
every counter and statistic to 0. When both bits are set, the snapshot takes
the values before they are cleared. CMD_BUSY is high from the write until
the command has been done. rx_rst_n cancels a command in progress.
