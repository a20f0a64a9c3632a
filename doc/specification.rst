.. ==========================================================================
.. specification.rst : Redshank-ED design specification
.. ==========================================================================

=================================
Redshank-ED Design Specification
=================================

1. Design
=========

Redshank-ED is the level and linearity analyzer of a PAM4 error detector on
ASAP7. Eight lane partitions (``redshank_lane``) each check 48 decided
symbols per word clock against a self-seeded PRBS13Q or PRBS31Q reference,
count symbol and bit errors, class eight ADC samples per word by the previous
and current reference level, keep count, sum and sum of squares per class,
and drive an error trigger back to the PHY. Classed samples cross to the core
clock in a lane FIFO. The top (``redshank``) holds the AXI4-Lite port, the
register bus to the lanes, an 8:1 lane select and a histogram engine of eight
slots. Slot i bins sample i of every selected word into its own 1,024-bin,
32-bit copy held in four 128x64 register-file macros. Firmware reads the
summed copies and derives eye levels, ratio level mismatch and SNDR.

Ports, buses and registers are specified in *Redshank-ED Ports and
Registers*. This document gives the behaviour behind them.

2. Clocks and modes
===================

2.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal the port
names. A clock created on an inner pin has a name that begins with its
source clock's name.

=========== ========= ========== ===========================================
Clock       Period    Frequency  Source
=========== ========= ========== ===========================================
core_clk    0.8889 ns 1.125 GHz  chip PLL
axi_clk     1.7778 ns 562.5 MHz  chip PLL, rising edges aligned with core_clk
rxclk_f     0.9035 ns 1.1068 GHz recovered word clock, 53.125 GBd
rxclk_h     1.8070 ns 553.4 MHz  recovered word clock, 26.5625 GBd
scan_clk    10.0 ns   100 MHz    tester, shift only
=========== ========= ========== ===========================================

core_clk and axi_clk are synchronous, so paths between them are timed as
ordinary paths and carry no synchronizer. Each lane's rxclk_f and rxclk_h are
asynchronous to the core clocks and to every other lane. The clock of the
rate not in use may stop, except during rx_rst_n and from a CTRL write that
changes RATE until RATE_BUSY falls.

2.2 Lane word clock
-------------------

A glitch-free mux in each lane selects rxclk_f or rxclk_h as the lane word
clock. Each source has an enable that is set by two synchronizing flops and
one falling-edge flop on its own clock, and gates its clock by an AND cell.
The two gated clocks are merged by an OR cell. A source is enabled only after
the other source's enable has been seen off, so no pulse at the mux output is
shorter than the high phase of rxclk_f (451.75 ps). The enable flops have no
reset. They settle from a known select within four cycles of their clock,
so the word clock keeps running during rx_rst_n.

The select of the mux is the applied rate (section 6.7). The word clock stops
for at most three cycles of the old clock and three cycles of the new clock
during a switch.

2.3 Test clocks
---------------

A test clock mux stands at each clock root: rxclk_f, rxclk_h, the glitch-free
mux output, core_clk and axi_clk in each lane, and core_clk and axi_clk at the
top. ``test_mode`` = 1 selects scan_clk at every one of them.

2.4 Modes
---------

The three signed-off modes are listed in the following table. func_106 is the
main mode.

========= ================================================== =====================================
Mode      Case analysis                                      Clocks at registers
========= ================================================== =====================================
func_106  test_mode 0, scan_en 0, lane mux on rxclk_f        core_clk, axi_clk, rxclk_f
func_53   test_mode 0, scan_en 0, lane mux on rxclk_h        core_clk, axi_clk, rxclk_h
shift     test_mode 1, scan_en 1                             scan_clk
========= ================================================== =====================================

In func_106 rxclk_h still clocks the mux's own enable flops, and in func_53
rxclk_f does.

3. Resets
=========

3.1 Reset domains
-----------------

The three resets and their effects are given in the following table. Each is
asserted asynchronously and released through a reset synchronizer in every
clock domain that it clears. All other registers, except the mux enables and
the chain that forces the mux select (section 6.7), take a synchronous reset
from a synchronizer output. The synchronizers are held inactive while
``test_mode`` = 1.

=========== ============ ====================================================
Reset       Minimum      Effect when asserted alone
=========== ============ ====================================================
rx_rst_n_k  40 ns        Lane k's receive side returns to its reset state:
                         controls (RATE 0, PRBS13Q, trigger off), checker
                         unlocked, counters, statistics and snapshot
                         registers 0, trigger low. The lane FIFO is flushed
                         on both sides. CTRL reads 0. A command in progress
                         is cancelled. The applied rate returns to 0 once any
                         switch in progress has completed.
core_rst_n  24 ns        The histogram engine stops (RUNNING, CLEARING, DONE,
                         SAT, HIST_COUNT and HIST_HIGH 0), its lane and run length
                         copies return to 0, a run waiting for its clear is
                         cancelled, and the lane select tree is emptied. Every lane FIFO is flushed on both sides.
                         The histogram contents are not cleared. Accesses to
                         the core domain get SLVERR (interface section 5.3).
axi_rst_n   24 ns        The AXI port, the top registers (HIST_LANE,
                         HIST_WORDS), the register bus and each lane's
                         axi_clk registers return to their reset state. The
                         receive sides and the histogram engine keep running
                         with the controls and run values that they loaded.
=========== ============ ====================================================

Each minimum covers the longest rate-switch gap, a switch back to the reset
rate, the handshakes that cross to the other domains, and two cycles of the
slowest clock that the reset clears (rxclk_h, 1.807 ns). The rx_rst_n figure
is 17 x 0.9035 until the mux select is forced (one edge to take the reset),
3 x 0.9035 + 3 x 1.807 for the switch back to rxclk_f and 9 x 0.9035 until
the applied rate is cleared, 31.6 ns in all, rounded up to 40 ns. The
core_rst_n and axi_rst_n figures cover one switch gap (8.13 ns), three word
clocks for the synchronizer in the receive domain (5.42 ns), and two cycles
of rxclk_h (3.61 ns), rounded up to 24 ns.

At power-up all resets are asserted together with the clocks running.

Scan test leaves every register at a value that the tester shifted in, and
a reset that is asserted and released while ``test_mode`` = 1 is not seen
by the logic, because the synchronizers are held inactive. A lane whose
register file was left waiting for the receive side's reset flag, as a
shifted value can leave it, therefore stays in RX_RESET and refuses CTRL
writes after scan until its rx_rst_n is asserted again. This is intended:
test mode gives the tester direct control of every register, and the
block's function is defined only from a reset with ``test_mode`` = 0.
After scan test, ``test_mode`` and ``scan_en`` must be brought to 0 first,
and then all three resets asserted together for at least their minimum
lengths with the clocks running, as at power-up. A reset held asserted
while ``test_mode`` falls also serves, once it has been held for its
minimum length after the fall.

3.2 Lane FIFO resets
--------------------

The lane FIFO is flushed by either rx_rst_n or core_rst_n. Each side of the
FIFO stays in reset until it has seen the other side's reset through a
synchronized flag, so neither side runs while the other still holds stale
pointers. ``smp_valid`` is low while either side is in reset (in release
3.0 from the first core_clk edge after the assertion, section 13.11).

3.3 Handshakes across resets
----------------------------

Every request and acknowledge pair between the lane's axi_clk and word
clock domains is re-aligned when either side is reset, so that a reset of
one side alone never makes the other side see a request that was not made,
and no busy flag is left set. rx_rst_n cancels a control load or command in
progress. Under axi_rst_n alone, a CTRL or CMD write whose response has been
raised is applied, except a CTRL value stored while RATE_BUSY = 1, which is
discarded. A write that axi_rst_n meets before its response may take effect
or not.

4. Reference pattern
====================

4.1 Bit stream and symbols
--------------------------

The reference is a PRBS bit stream b(0), b(1), ... mapped to symbols in
pairs. Reference symbol j of the stream is formed from b(2j) as the most
significant bit and b(2j+1) as the least, and the pair is mapped to a level
by the Gray code 00 to 0, 01 to 1, 11 to 2 and 10 to 3. Word w carries stream
bits b(96w) to b(96w+95), so its symbol j uses b(96w+2j) and b(96w+2j+1).

The two patterns are given in the following table.

========= =================================== =========================================
Pattern   Polynomial                          Recurrence
========= =================================== =========================================
PRBS13Q   x^13 + x^12 + x^2 + x + 1            b(n) = b(n-1) ^ b(n-2) ^ b(n-12) ^ b(n-13)
PRBS31Q   x^31 + x^28 + 1                      b(n) = b(n-28) ^ b(n-31)
========= =================================== =========================================

4.2 Self-seeding
----------------

A seed word is converted back into 96 stream bits by the inverse Gray map.
The last 13 bits (PRBS13Q) or 31 bits (PRBS31Q) of the word are the state,
and the reference of every following word continues the recurrence from
them. One error-free word therefore determines the pattern.

5. Lane pipeline
================

The lane registers each word at its PHY inputs (the capture stage), compares
it with the reference, counts, and then drives the trigger and accumulates the
statistics. The reference for a word is computed one word ahead. PHY inputs
pass hold delay cells inside the lane before the capture flops, because the
PHY budgets refer to the lane's clock pin and the data may change at that
pin's clock edge.

6. Lane functions
=================

6.1 Symbol errors
-----------------

For each symbol the received level d is compared with the reference level r.
The eyes are numbered 0 (between levels 0 and 1), 1 (between 1 and 2) and
2 (between 2 and 3). The per-word figures are given in the following table.

============== ==============================================================
Figure         Count per word
============== ==============================================================
symbol errors  symbols with d different from r
eye k errors   symbols with min(d, r) <= k < max(d, r)
bit errors     sum over symbols of the ones in gray(d) XOR gray(r)
============== ==============================================================

A symbol error two levels off counts in two eyes and, under the Gray code,
as one or two bit errors.

6.2 Lock
--------

The checker works on words. Its states are SEARCH, VERIFY and LOCKED.

- SEARCH: the next word is taken as the seed, and the checker enters VERIFY.
- VERIFY: the four words that follow the seed are compared. If all four
  have no symbol error, the checker is LOCKED from the fifth word after the
  seed. At the first word with an error it returns to SEARCH, and a later
  word becomes the new seed.
- LOCKED: a word with 8 or more symbol errors is a bad word. After four
  bad words in a row the checker returns to SEARCH and RELOCKS increments.

A change of the applied pattern or the applied rate, and rx_rst_n, return
the checker to SEARCH without a RELOCKS increment. The checker judges each
word two stages after capture. After a failed verify word or a loss of lock
at word m, the new seed is word m+3, and so it is after a PATTERN load that
returns the checker to SEARCH at the end of its load's word m. After a rate
switch the first seed is the word that the capture stage takes at the third
edge of the new clock at the mux output. The new clock passes the mux from
its first rising edge after its enable is set. After rx_rst_n the applied rate is 0,
so the word clock runs from rxclk_f. Counting the first word clock edge after
rx_rst_n rises as the first, the receive reset synchronizer releases at the
second edge. The first seed is the word that the PHY presents just after the
fourth edge, which the capture stage takes at the fifth. The first LOCKED
word is the word that the PHY presents just after the ninth edge, the fifth
word after the seed, and it is counted at the thirteenth edge. No seed is
taken while a rate switch is in progress. Only LOCKED words are
counted, accumulated, sent to the FIFO and able to fire the trigger. The
four bad words that end a lock are counted.

6.3 Counters
------------

Each LOCKED word adds 1 to WORDS, 48 to SYMBOLS and its figures of section
6.1 to SYM_ERR, EYE0_ERR, EYE1_ERR, EYE2_ERR and BIT_ERR. RELOCKS counts
losses of lock. The counters are 48 bits wide (RELOCKS 32), so none wraps
within the longest measurement window of 2^32 words (3.9 s at 53.125 GBd).
Firmware clears or reads them at least once per window.

6.4 Trigger
-----------

When TRIG_EN = 1, ``err_trigger`` is high for one word clock for each event
that TRIG_LEVEL chooses:

- TRIG_LEVEL 1 to 63: each LOCKED word whose symbol errors are at least
  TRIG_LEVEL.
- TRIG_LEVEL 0 (release 1.3 and later): each loss of lock, four bad words in
  a row while LOCKED (section 6.2), and no errored word. In releases 1.0 to
  1.2, TRIG_LEVEL 0 acts as 1. Firmware written for those releases that
  relies on 0 for any error writes 1 instead; it can tell the releases apart
  by LANE_ID (*Redshank-ED Ports and Registers*, section 7).

Events in consecutive words give one high level, so at TRIG_LEVEL 1 to 63
the rising edges do not count the events. Two losses of lock are at least
eleven words apart (section 6.2), so at TRIG_LEVEL 0 each has a pulse of its
own.

The trigger flop drives the pin through its port buffer. Word m is judged in
the counting stage, and the trigger for it rises at the edge that ends that
stage: the fourth word clock edge after the edge at which the PHY presents
word m. A loss of lock at word w (the fourth bad word) fires at the same
edge, the one at which RELOCKS takes the increment. The latency from a
word's arrival at the pins to the trigger at the pin is therefore at most
five word clocks for both kinds.

Call word m the load's word when the load edge of a CTRL load (section 6.7)
is the edge at which word m enters the counting stage, the edge before its
trigger edge. A return to SEARCH that RELOCKS does not count fires nothing
at TRIG_LEVEL 0:

- A failed verify word.
- A PATTERN load that changes the pattern returns the checker to SEARCH at
  the end of its load's word m. A loss of lock at word m or later neither
  counts nor fires; one at word m - 1 or earlier does both.
- A RATE load that changes the rate does the same one word later, at the
  end of word m + 1. A loss of lock at word m still counts and fires.
- rx_rst_n asserted before the trigger edge of word w, by the flop's setup
  time, clears the checker and the trigger, so nothing fires. Asserted
  after that edge, it leaves the pulse whole.

A CLEAR that acts on word w keeps its RELOCKS increment, and a SNAPSHOT that
acts on it takes the count from before it (section 6.6). Neither changes the
trigger.

TRIG_EN and TRIG_LEVEL are loaded together at the load edge:

- TRIG_EN, and the choice between losses of lock (TRIG_LEVEL 0) and errored
  words (1 to 63), take effect from the load's word m.
- The threshold for errored words takes effect from word m + 1. Word m is
  judged against the old threshold, in which an old TRIG_LEVEL 0 counts
  as 1.

So, with TRIG_EN = 1 before and after the load:

========== ============================================================
Load       Trigger for words m - 1, m and m + 1
========== ============================================================
0 to 1     m - 1: loss of lock; m and later: any errored word
1 to 0     m - 1: any errored word; m and later: loss of lock
0 to N     m - 1: loss of lock; m: any errored word; m + 1 and later:
(N >= 2)   words with N or more errors
N to 0     m - 1: N or more errors; m and later: loss of lock
========== ============================================================

A loss of lock at the load's word m fires when the new TRIG_LEVEL is 0, and
also when the old one was 0 and the new one is not, since the fourth bad
word has 8 or more symbol errors and is judged against a threshold of 1.
Going from 0 to N >= 2 can thus fire on one symbol error at word m. Firmware
that must avoid that writes CTRL with TRIG_EN = 0 and the new TRIG_LEVEL,
waits for RATE_BUSY = 0, and then writes it again with TRIG_EN = 1.

6.5 Level statistics
--------------------

Sample i of a LOCKED word belongs to class c = 4 x p + q, where p is the
reference level of symbol 6i-1 (symbol 47 of the previous word for i = 0)
and q that of symbol 6i. Each LOCKED word adds, for each of its eight
samples, 1 to COUNT[c], the code to SUM[c] and the square of the code to
SQUARES[c]. Within the window of 2^32 words, COUNT reaches at most 2^35,
SUM at most 63 x 2^35 and SQUARES at most 3,969 x 2^35, so the widths are 36,
42 and 48 bits.

6.6 Snapshot and clear
----------------------

A SNAPSHOT or CLEAR command acts at one word boundary on the receive side, so
every counter and statistic that firmware reads belongs to the same set of
words. Both act on the word in the counting stage, two stages after capture,
and the statistics take the same word after their own two stages. CMD_BUSY
clears four word clocks after the command has acted. A CMD write of 0 is
accepted and does nothing. SYMBOLS is read as 48 x WORDS.

6.7 Rate and controls
---------------------

RATE, PATTERN, TRIG_EN and TRIG_LEVEL are held on the receive side and
cleared only by rx_rst_n. A CTRL write stores the value on the axi_clk side
and starts a load, which carries it to the receive side by a request and
acknowledge handshake. RATE_BUSY is high from the write until the load and
any rate switch that it starts have completed. A switch is complete when the
new enable is on and the old one is off, both seen back on the receive side.
A CTRL write during a load or a switch is stored and loaded when the one in
progress has completed, so the last value written is applied. The applied
rate never changes while a switch is in progress, whatever reset is asserted,
and is known after every reset.

A switch is judged complete from both enables synchronized into the word
clock domain, and lasts at most four word clock edges. During rx_rst_n the
select at the mux is forced to rxclk_f after sixteen rxclk_f edges in reset
(14.5 ns), counted by a chain of flops on rxclk_f that rx_rst_n clears
asynchronously while it is released, so the select becomes known without the
word clock and any switch in progress (at most 8.13 ns) has completed first.
The applied rate itself is cleared after eight word clock edges in reset,
before the end of a reset of minimum length, so the select does not change
when the chain is cleared at the release. A control value in flight to the
receive side, and the acknowledge synchronizers, are cleared only by
rx_rst_n, so axi_rst_n alone never changes what the receive side may still
load. RATE_BUSY is high while a write is pending, a load is in progress, or
the receive side's switch is in progress. A PATTERN load restarts the checker
only if the value changes. Words received between a CTRL write and its load
are checked against the old PATTERN and RATE. TRIG_EN and TRIG_LEVEL apply
from the load's word of section 6.4, which may already be in the pipeline at
the load edge, and a TRIG_LEVEL threshold one word later.

6.8 Sample FIFO
---------------

Each LOCKED word writes its eight entries (interface section 3) into an
eight-word asynchronous FIFO with Gray-coded pointers. The read side pops one
word in every core_clk cycle in which the FIFO is not empty and presents it
on the sample bus. core_clk is faster than rxclk_f, so the FIFO never fills and has no full
flag. Each side stays in reset until it has seen the other side's reset flag
rise and fall through a synchronizer. The lane register file sees RX_RESET
in the same way.

The lane register file takes register bus requests from the third axi_clk
edge after axi_rst_n rises, counting the first edge after the rise as the
first. Its reset synchronizer has two flops and releases at the second edge,
and the request stage is cleared at that edge too, so a request presented at
the first or second edge is dropped and never answered. The top's AXI port
takes its first address at its own fourth edge (interface section 5.3), so
no forwarded request reaches a lane before the lane takes requests, even
when the two synchronizers resolve the release one edge apart.

7. Histogram engine
===================

7.1 Runs
--------

START copies HIST_LANE and HIST_WORDS into the engine, clears DONE and
HIST_COUNT, and sets RUNNING. While RUNNING, each word from the lane select
tree whose lane tag equals the run's lane is binned and adds 1 to HIST_COUNT.
When HIST_COUNT reaches the run's length, RUNNING falls and DONE rises. A run
of length 0 ends at once. STOP ends a run at once and sets DONE. START does
not clear the histogram.

The run's length is kept as a count of remaining words. A HIST_CTRL write
with more than one of START, STOP and CLEAR set gets SLVERR and does nothing,
except START with CLEAR (section 7.7), and a write of 0 does nothing. STOP
with no run in progress changes nothing and does not end a clear, except
that it cancels the run of a START with CLEAR whose clear is in progress.
DONE rises only when a run ends. A word binned at the edge at which STOP acts
is still counted and written.

A run bins at most 2^32 - 1 words, so no 32-bit copy can reach its limit
within one run. Each slot still saturates its increment at 0xFFFFFFFF and sets
its sticky SAT flag, which CLEAR resets.

7.2 Lane select
---------------

The lane select is a registered binary tree along the lane row. Each lane's
word enters a leaf register with a 3-bit tag equal to its lane number. The
pairs (0,1), (2,3), (4,5), (6,7) merge first, then (0-3) and (4-7), and the
root feeds the slots. The tree is steered by the run's lane. Words still in
the tree after a change of lane carry the old tag and are not binned. Each
node registers the select bit that it used, and the three bits form the tag
at the root. A word takes four core cycles from the lane's sample bus to the
root, and the slot's E1 is the cycle after the root.

7.3 Slots
---------

Slot i bins entry i of each binned word. The bin is the 10-bit entry. The
bank is bin[9:8], the row bin[7:1] and bin[0] selects the 32-bit half of the
64-bit row. The slot pipeline is as follows.

- Edge E1: the bin is registered, with its bank's read enable.
- Edge E2: the read address enters the bank's macro.
- Between E2 and E3: the read data passes the bank select, the forwarding mux
  and a saturating 32-bit increment of the addressed half.
- Edge E3: the whole 64-bit row is written with the mask fully set.

A read of a row in the cycle in which that row is written returns undefined
data. The slot therefore keeps the last row that it wrote (bank and row, and
the 64-bit image) and a read of that row in the next cycle takes the image in
place of the macro's data. A write at edge E is visible to a read at E+1, so
one stage of forwarding is enough. Forwarding compares rows (bin[9:1]), not
bins, because two bins of one row share the row's image. The slot never
stalls.

Each macro's rclk and wclk pass a clock gate that is enabled by that bank's
registered read or write enable, since each slot touches one bank in four per
cycle.

7.4 Clear
---------

CLEAR, accepted only while the engine is stopped, writes zeros to the 128 rows
of every bank of every slot in parallel, one row per cycle, and clears the SAT
flags. CLEARING is high until the last row has been written: rows are written
from 2 to 129 cycles after the command is accepted, and CLEARING falls 130
cycles after it.

7.5 Readout
-----------

A window read reads one bin in every slot, sums the copies to 35 bits, returns
bits 31:0 and latches bits 34:32 into HIST_HIGH. Readout is allowed only while
the engine is neither running nor clearing. The core side answers seven core
cycles after the request. A read made after RUNNING or CLEARING has fallen
reaches the macros at least one cycle after the last write of the run,
because of the request latency, so it sees every hit.

7.6 Register access from axi_clk
--------------------------------

The axi_clk side raises a request for one axi_clk cycle, from the axi_clk
edge after the handshake (for a write, the later of address and data), and
the core side acts on its rising edge, at the core_clk edge after that. A
request therefore acts at the third core_clk edge after the handshake edge. The axi side takes an answer only while the core
side's ready register is high. Counting the core_clk edges after core_rst_n
rises, the core's reset synchronizer releases at the second edge and the
ready register rises at the third. An access to the core domain is served
by the core when the ready register is high at the axi_clk edge that
follows its handshake (for a write, the later of address and data), and is
otherwise answered as in reset. After a release 0.2 ns past an axi_clk
edge, an access taken at the next axi_clk edge is therefore served, and
after a release 1.1 ns past an edge it is answered as in reset. If core_rst_n clears that register while an
access is open, the access ends with SLVERR and read data 0, and a later
answer is ignored. The AXI side also reads the core domain's synchronized
reset on axi_clk and records each new assertion from the address handshake
(for a write, the later of address and data) to the response edge. A
recorded assertion turns the response of a core access into SLVERR with data
0, even where the core had answered before it. A HIST_STATUS read that starts
while the core is already in reset still returns CORE_RESET with OKAY. A lane register access that gets no ``csr_ack`` in cycle
n+2 ends with SLVERR. Answers are masked per lane and combined by an OR chain
from lane 0 to lane 7.

The latencies at the AXI port, counted in axi_clk edges from the later of the
AW and W handshakes (or from AR) to the edge that raises BVALID or RVALID,
are given in the following table.

=============================================================== ======
Access                                                          Cycles
=============================================================== ======
DECERR, or SLVERR for a write strobe that is not all ones       1
top register, HIST_CTRL read, write to a read-only register or  2
to the window, or core access while the core is in reset
HIST_CTRL write, or HIST_STATUS, HIST_COUNT or HIST_HIGH read   3
lane register                                                   5
window read (3 when refused)                                    7
=============================================================== ======

DECERR takes priority over the write strobe SLVERR. HIST_CTRL reads 0. A
window read alone on an idle port always takes 7: the core side loads its
answer seven core cycles after the request acts, at an edge that is also an
axi_clk edge, and the axi_clk side takes it at the next axi_clk edge.

7.7 START with CLEAR
--------------------

Firmware starts a measurement with a clear. A HIST_CTRL write with START and
CLEAR set and STOP clear (0x5), while the engine is neither running nor
clearing, does both in one write. It is accepted with OKAY. At the edge at
which it acts (edge 0), the engine copies HIST_LANE and HIST_WORDS, clears
DONE and HIST_COUNT, and starts the clear of section 7.4. RUNNING stays low
through the clear and rises at edge 130, the edge at which CLEARING falls, so
that the engine is never idle between the two. A run of length 0 ends at that
edge, and DONE rises there. The write is refused with SLVERR, and does
nothing, while the engine is running or clearing, as START and CLEAR are.
Release 1.0 refused the combination in every state.

The run takes the lane and length that were copied at edge 0. HIST_LANE and
HIST_WORDS written during the clear are stored and reach only the next START.
Because the lane select is steered by the run's lane from edge 0, the tree
holds only words of that lane by edge 130. The first word that can be binned
is the one at the root in the cycle after edge 130. It is registered at edge
131, the slot's E1, and counts in HIST_COUNT at that edge. The last clear
write is at edge 129, so that word's row write at E3 (edge 133) always follows
it.

The engine's state after each core_clk edge, counted from edge 0, is given in
the following table, for a run of length n. A request that acts at edge e
sees the state left by edge e - 1. A HIST_STATUS read that acts at edge 130
therefore returns CLEARING 1, and the first read that returns RUNNING 1 (or
DONE 1 for n = 0) acts at edge 132, the next edge at which a request from
the AXI port can act. HIST_HIGH keeps its value throughout.

============== ======= ======== ===================== ==================
After edge     RUNNING CLEARING DONE                  HIST_COUNT
============== ======= ======== ===================== ==================
before 0       0       0        as left by the last   as left by the
                                run                   last run
0 to 129       0       1        0                     0
130            1       0        0                     0
131 and later  1       0        0                     words binned
end of run     0       0        1                     n
============== ======= ======== ===================== ==================

For n = 0, RUNNING stays 0 and DONE rises at edge 130, with HIST_COUNT 0.

The outcome of each request or reset that meets the clear of a START with
CLEAR is given in the following table. The clear itself always runs to its
end, except under core_rst_n.

=============================== =============================================
Request or reset during edges   Outcome
0 to 129
=============================== =============================================
STOP                            accepted; the clear goes on, the run is
                                cancelled: RUNNING, DONE and HIST_COUNT stay
                                0. A STOP that acts at edge 130 also cancels
                                it, and one that acts later ends the run as
                                in section 7.1.
START, CLEAR, or START with     SLVERR, no effect
CLEAR
HIST_LANE or HIST_WORDS write   accepted and stored; the run keeps the values
                                copied at edge 0
window read                     SLVERR, read data 0, nothing changes (as at
                                any time while RUNNING or CLEARING)
HIST_STATUS, HIST_COUNT or      OKAY, the values of the table above
HIST_HIGH read
core_rst_n asserted between     the engine returns to its reset state at edge
edges m and m + 1               m + 1, the clear stops and the run never
                                starts. Rows 0 to m - 1 of every bank, or all
                                128 rows for m of 128 or more, have been
                                written with zeros (none for m = 0), and the
                                other rows keep their contents. The slot still
                                writes the row that it holds at edge m + 1,
                                and takes no row after it. After the release
                                the engine is stopped with DONE 0 and
                                HIST_COUNT 0. A write whose response was
                                still open ends with SLVERR (section 7.6)
                                although rows were cleared, so firmware clears
                                again after the release.
axi_rst_n asserted at any time  the clear and the run go on with the values
                                copied at edge 0. HIST_LANE and HIST_WORDS
                                return to 0, and a transfer in progress is
                                lost (interface section 5.3). A HIST_CTRL
                                write whose request the axi_clk side had
                                raised before the reset is still performed,
                                and only its response is lost, so firmware
                                reads HIST_STATUS after axi_rst_n.
=============================== =============================================

The write acts one core_clk edge after the axi_clk edge that raises the
request (section 7.6), so requests from the AXI port act at every second
core_clk edge. Each outcome above holds at whichever edge of the clear the
request acts.

8. Performance
==============

The performance figures are given in the following table. The testbenches
print them as FIGURE lines.

================================ ======== ===========================================
Figure                           Target   Meaning
================================ ======== ===========================================
lane_symbols_per_word            48       symbols checked per locked word
lane_samples_per_word            8        samples classed per locked word
hist_samples_per_word            8        samples binned per word of the selected lane
================================ ======== ===========================================

9. Timing budgets
=================

All targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold also at the fast corner (FF). The fakeregfile macro has
only a typical timing view, so a 10% derate applies to it, and every figure
that rests on it is an estimate.

9.1 Histogram increment
-----------------------

The increment path of section 7.3 sets the core clock. Its budget is given in
the following table.

=================================== ===========
Item                                ps
=================================== ===========
core_clk period                     888.9
setup uncertainty (3%)              26.7
macro clock to output (218 + 10%)   240.0
macro write setup                   55.0
macro clock skew                    20.0
left for select, forward, increment 547.2
=================================== ===========

Placed timing must leave at least 5% of the period (44 ps) on this path.

9.2 PHY inputs and trigger
--------------------------

PHY inputs arrive 35% of the lane period after the edge at the lane's clock
pin and may change at that edge. The capture flops are clocked one insertion
later, so each PHY input passes hold delay cells inside the lane, and the word
clock insertion is kept near 250 ps, inside the 350 ps limit. Setup on these
inputs then has about 500 ps to spare at rxclk_f.

The trigger flop drives ``err_trigger`` through its port buffer. With an
output budget of 35% (316.2 ps) and 3% uncertainty (27.1 ps), the trigger
must reach its pin within 903.5 - 316.2 - 27.1 = 560.2 ps of the clock pin
edge. After an insertion of up to 350 ps, about 210 ps remain for the
clock-to-output delay and the port wire. The capture and trigger flops stand
within a few um of the south edge.

9.3 AXI4-Lite and register bus
------------------------------

AXI inputs and outputs are registered at the port, with 890 ps outside the
block in each direction. The register bus to the lanes runs on axi_clk
(1,777.8 ps) and is registered at both ends.

9.4 Clock trees
---------------

The clock tree targets are given in the following table.

============================== ============= ======== ==========================
Clock                          Insertion     Skew     Measured from
============================== ============= ======== ==========================
lane word clock, both rates    350 ps        80 ps    lane pin, through the mux
core_clk, axi_clk              595 ps        100 ps   block port, to every
                                                      register in top and lanes
============================== ============= ======== ==========================

The lane's own share of core_clk and axi_clk insertion is planned at 180 ps
and the top's at 400 ps. The top's tree taps each lane's clock pins early by
the lane's measured latency.

9.5 Cell mix
------------

At most 25% of the cells are SLVT.

10. Floorplan
=============

10.1 Regions
------------

The die is a wide rectangle. From south to north it holds a port strip, the
lane row, the select band and the macro row. The regions are given in the
following table, with sizes from run floorplan_01.

============== ====================== =============================================
Region         Size                   Contents
============== ====================== =============================================
die            412.776 x 219.240 um
port strip     2.16 um                PHY and trigger port buffers under each lane
lane row       8 x 49.572 x 170.910   lane k at the k-th position from the west,
               um, 2 um apart         in PHY lane order
select band    9.18 um                lane_select, lane_bus, sample and register
                                      bus repeaters, and the top's logic that
                                      serves the lanes
macro row      33.6 um plus a 1 um    16 macro pairs, pin edges facing an 8 um
               halo above             logic strip; the AXI slave, top registers
                                      and readout tree stand in the strips of the
                                      middle pairs, under the AXI pins
============== ====================== =============================================

A macro pair is a mirrored macro (MY, pins east), its logic strip and a macro
in R0 (pins west). Slot i owns two neighbouring pairs, and its logic stays in
their strips. The non-pin edges of neighbouring pairs stand 1 um apart with no
rows, so no channel is wider than 10 um. Rows shorter than 14 um get no taps
from the kit's step, so a tap cell stands at the end of every strip row, and
each strip keeps at least 6 um of row.

Rows stop 1 um from a lane or SRAM edge to the east or west, where the SRAM
pins need room, and 0.54 um (two rows) from an edge to the north or south,
where the pins are reached on M5 from outside the rows. After the lanes and
SRAMs are moved onto their pin tracks, the port strip keeps 6 rows, the
select band 28 rows, and two rows run along the north edge above the SRAMs
(run top_route_10).

10.2 Derived sizes
------------------

The macro row sets the width: 16 pairs of 2 x 8.36 + 8 um and 15 gaps of 1 um
make 410.5 um. Each lane takes an eighth of that width less the seven 2 um
gaps, 49.572 um on whole sites. At the frozen RTL the lane synthesizes to
25,161 cells and 4,633.5 um2 with scan flops (run floorplan_01), which sets
the lane height to 170.91 um at 58% utilization of a core 1.08 um inside the
die. The lane outline is 8,472.4 um2.

Utilization is standard-cell area over core area in a lane, and standard-cell
plus macro area over the core less the lane outlines at the top. The top's
cells (2,142.6 um2 with scan flops) and 32 SRAMs (8,988.7 um2) at 52% of the
core less the lanes set the core height to 217.08 um to the nearest row, so
the top starts at 52.1% and its die is 90,497 um2 (run floorplan_01). The top
has no strip of its own above the macro row. Its rows (7,160 um2 in the port
strip, the select band, the strips and above the macros) hold 4,120 um2 of
cells, taps and ties after repair, the clock trees and routing, 58% of the
rows (run top_route_10).

10.3 Pins and layers
--------------------

Pins are placed by script from the data flow: the PHY, clock, reset and
trigger pins of lane k under lane k, AXI and the core clocks at the centre of
the north edge, scan on the west. In the lane, scan_in is on the west edge
and scan_out on the east edge, so the chains run through the lanes from west
to east. Lanes route to M6 and the top to M7. In ASAP7 the even layers run
east-west and the odd layers north-south. Over a lane the top can use only
M7, so the east-west buses run in the select band on M2, M4 and M6 and over
the macro row on M6. One third of M7 over the whole top is kept free for the
chip's PHY control routes, as vertical routing blockages of 3.6 um on a
10.8 um pitch.

10.4 Power grid
---------------

The lane grid uses M1 and M2 rails, M5 straps and M6 straps with pins on M6.
The top grid adds M5 straps over its own rows, M6 straps every 21.6 um, and
M7 and M8 straps over the whole die, with supply pins on M8. M7 holds three
VSS and VDD pairs of 0.544 um straps in the free two thirds of every 10.8 um
period of the reservation, and M8 a pair of 1.6 um straps every 10.8 um,
three of them over the macro row. Each SRAM has a grid of its own: M5 straps
every 2.16 um over its M4 supply bars, and M6 straps every 7.2 um that run
to the edge of its 1 um halo, so that M7 straps of both nets cross them
wherever the macro stands against the reservation.

The static IR drop limit of 3% is shared out as 1.0% in a lane and 2.0% at
the top, against sign-off's power figure, which adds 3 mW per macro to the
macro view's own power. The top drops 1.25% on VDD and 1.28% on VSS at
246.8 mW (run top_pdn_01).

10.5 Scan
---------

Each level has eight scan chains. At the top, chain k enters at scan_in[k],
passes the lanes from west to east with a lockup latch behind each lane, then
the top's own flops, and leaves at scan_out[k]. The glitch-free mux's enable
flops, the reset synchronizers and the spare flops (section 11) stay off the
chains.

11. Spare cells
===============

11.1 Kinds
----------

Both levels carry groups of spare cells in their final layouts, so that a
fix found after tape-out can be made by changing the metal layers alone.
The kinds follow the functions that the logic of each level uses most. The
following table counts the cells of the final netlists of release 1.0's lane
and release 1.1's top by function, all strengths and flavours together.

=========== ====== ====== ====================================================
Function    Lane   Top    Use
=========== ====== ====== ====================================================
SDFH        7,451  3,107  scan flip-flop
BUF         6,639  18,297 hold, slew and clock buffers
INV         4,695  2,196  inverter
AO32        1,110  1,813  the most used complex gate at the top
FA          1,659  214    adders of the lane's accumulators
AND2        1,289  343
OR2         1,072  198
NOR2        978    117    the inverting 2-input gates
NAND2       935    125
AOI211      460    2      the lane's most used AOI or OAI form
OAI22       15     800    the top's most used AOI or OAI form
XOR2        445    41     PRBS, parity and Gray code logic
=========== ====== ====== ====================================================

A metal-only change is built from inverting gates, so each group holds the
2-input NAND and NOR, the level's most used AOI or OAI form, inverters and
buffers in two strengths, a hold buffer, an XOR and a scan flip-flop, with
tie cells for their inputs.

11.2 Group
----------

The contents of one group are given in the following table.

============ ========================== ====== ===== ===========================
Kind         Cell                       Lane   Top   Flavour
============ ========================== ====== ===== ===========================
nand2        NAND2x1                    2      1     LVT
nor2         NOR2x1                     2      1     LVT
aoi211       AOI211x1                   1      0     LVT
oai22        OAI22x1                    0      1     LVT
inv_x1       INVx1                      1      1     LVT
inv_x3       INVx3                      1      1     LVT
buf_x2       BUFx2                      1      1     LVT
buf_x4       BUFx4f                     1      1     LVT
hold         HB1xp67                    1      1     RVT
xor2         XOR2x1                     1      1     LVT
sdff         SDFHx1                     1      1     LVT
tielo        TIELOx1                    1      1     RVT
tiehi        TIEHIx1                    1      1     RVT
gates        (ties left out)            12     10
============ ========================== ====== ===== ===========================

Every input of a group's gates and of its flop, the flop's clock, scan
enable and scan input included, is tied low through the group's TIELO.
Outputs are left open, so the spare flop is on no scan chain. The TIEHI's
output is open too, for a change that needs a constant one. A spare cell is
named ``spare_gNN_KIND_K`` (group NN, the kind of the table, K from 0) and
is set dont_touch, so that repair leaves it alone and a query by the prefix
finds every spare.

The gates are LVT, one step faster than the RVT cells that synthesis mostly
chooses, so that a metal-only change can also mend a setup path. The hold
buffer is RVT, the slowest flavour, so that it gives the most delay. No
spare is SLVT, so the spares lower the SLVT share of each level. The share
is 20.4% in the lane and 24.1% at the top with the spares, against 25% at
most (section 9.5).

11.3 Count and spacing
----------------------

Spare gates, ties left out, are at least 1% of each level's cells of
synthesis: 252 of the lane's 25,161 and 126 of the top's 12,577. The lane
holds 22 groups, 264 gates, one group more than the bar needs, so that a
change can use a group and still keep 1%.

Every standard-cell register of a level, clock gates and lockup latches
included, stands within 30 um of every cell of one complete group, as the
sum of the distances along x and y between cell centres. The groups are
planned farthest first from the registers, one more until every register
lies within 22 um of a group's centre, which leaves 8 um for the spread of
the group's cells. A group goes to the nearest window round its centre that
has free sites for it, and its cells stand within 4.5 um of the window's
centre. The lane needs 22 groups for the count. Release 2.0's lane synthesizes to
25,562 cells, so its bar is 256 gates, and it holds 23 groups, 276 gates;
its top holds 36 groups for the reach (run signoff_clean_06). The top's registers lie in
the select band and the slot strips over the whole width of the die, and
need 35 groups, 350 gates, for the reach. The farthest register is 26.8 um
from its group in the lane and 27.3 um at the top (run spare_change_01).

12. Power
=========

12.1 Where the power goes
-------------------------

Power is taken by the sign-off command at the typical corner in func_106,
with the activity of the lane and top workload runs of the testbench on the
final netlists. Release 1.3's figures are given in the following table (run
signoff_clean_05). The top's macro figure holds the eight lanes at their own
run's 15.67 mW each and the 32 SRAMs.

=============================== ========= =========
Figure (mW)                     Lane      Top
=============================== ========= =========
Total                           15.67     246.62
Internal                        10.96     15.49
Switching                       4.60      5.49
Leakage                         0.10      4.27
Clock tree                      2.99      2.90
Sequential                      7.62      5.03
Combinational                   5.06      6.72
Macros (lanes and SRAMs)        0.00      231.96
=============================== ========= =========

The eight lanes draw 125.3 mW, about half of the block and 90% of its
logic power, so the recovery is planned in the lane. Within the lane, half
of the power is the internal power of registers, and most of that is spent
at the clock pins of registers whose value does not change. The level
statistics hold 5,225 of the lane's 7,513 registers. Their 2,016 snapshot
registers sit behind the snapshot clock gates and draw 0.04 uW each, while
the 2,112 registers of the running totals, on the free word clock, draw
1.39 uW each. Of these, the upper two of the three segments of every total
change only on a carry from the segment below, and the lowest segment of a
class changes only in the words that hold a sample of that class, about 40%
of the words when the classes are equally likely. A carry into segment 1
comes every 8,192 words for COUNT, every 585 words or more for SUM, and
every 42 words or more for SQUARES (class 15 with codes near 56), and a
carry into segment 2 is rarer again by the segment's size. The error counters repeat the same
accumulator seven times with 320 more such registers. The sample FIFO's
entries and every snapshot register are gated already. The remaining
registers are pipeline stages that take new data in every word.

12.2 Clock gating of the accumulators
-------------------------------------

Each segment of every running total in the level statistics and the error
counters gets a clock gate of its own, placed with its registers.

================ ================================ ==========================
Segment          Clock enabled in a word with      Registers gated
================ ================================ ==========================
0 (lowest)       a non-zero increment, a clear    12 to 16 per total
                 or reset
1 and 2          a carry in from the segment      the rest of the total
                 below, a clear or reset
================ ================================ ==========================

A segment whose clock is gated off would have loaded the value that it
already holds, so the function is unchanged word by word. The carry register
of each segment stays on the free clock, so that it returns to 0 in the word
after a carry. Reset and clear keep every gate enabled while they act, so a
segment takes its restart value at the same edges as before. The snapshot
registers copy the totals as before. The 55 totals (16 classes of count,
sum and squares, and seven counters) give 165 gates over about 2,400
registers.

From the per-register figures of section 12.1, gating off the upper
segments saves about 1.3 uW for each of about 1,550 registers, and the
lowest segments of the statistics, idle in about half of the words, about
0.4 mW more. With each gate's own clock power taken off, the plan expects
about 2 mW, 13% of the lane, against the 1.57 mW that a 10% cut needs. The
clock tree then drives the same leaves, so its own power changes little.

The costs are the gates' area (165 ICGx1 cells, about 0.7% of the lane's
cells), the enable path into each gate, and the gate's delay in the clock
path. Each enable is an OR of at most 31 increment bits and two control
bits, all taken from registers of the word before, so it has most of a word
clock to settle. The gate's delay moves the gated registers later than
their neighbours on the free clock, which the tree builder balances at the
gate's input, and hold is repaired at both corners as for every register.
In release 2.0's layout the word clock reaches its registers, gated and
free, with 313.7 ps of insertion and 17.5 ps of skew at SS at both rates,
and hold at FF keeps +8.3 ps in the functional modes and +5.7 ps in shift
(run power_gating_01).

The gates and their enables add 836 cells to the lane's synthesis, about
1.6% of its cell area. The lane keeps release 1.3's outline of 49.572 x
170.91 um, so that the block stays a drop-in for the chip, and starts at
58.7% utilization instead of 58%. With the larger synthesis count, the
lane's spares are 23 groups (section 11.3).

12.3 Test mode
--------------

Every new gate has its test enable on scan_en, as the snapshot and FIFO
gates have, so that shift clocks every register. In capture, a segment's
registers take the functional enable of their gate. A stuck-at-1 fault on
an enable only makes its segment load the value that it holds, so such
faults are redundant and no capture can detect them. No ATPG is run for
the block.

12.4 Other levers
-----------------

Leakage is 0.6% of the lane's power, so trading threshold voltage for
slack after routing can save little there. The hold buffers on scan paths
toggle with the registers that drive them and cost about 1 mW, part of the
2.3 mW of all hold buffers, and a clock tree with less skew between
neighbouring chain registers would need fewer of them. These are flow
changes, weighed only if the clock gating misses the goal.

13. Speed grade of release 3.0
==============================

13.1 Grade
----------

Release 3.0 is a faster speed grade of release 2.0, for PHYs whose lanes run
at up to 56.25 GBd (112.5 Gb/s) and at 28.125 GBd. It has release 2.0's
function, ports, pins, pin order, supply pins and outline at both levels, so
that it drops into a chip planned for release 2.0. Both levels are laid out
anew from release 2.0's sources as a new tape-out, and the RTL is release
2.0's. Sections 1 to 12 hold for the grade, except for the figures that this
section gives in their place. The registers are unchanged, and RATE 0
selects rxclk_f at whichever full rate the PHY runs.

13.2 Clocks and modes
---------------------

The grade's clocks are given in the following table, with release 2.0's
beside them. The setup uncertainty is 3% of the period and the hold
uncertainty 8 ps, as in release 2.0.

=========== ====================== ======================== ==============
Clock       Release 2.0            Release 3.0              Setup unc.
=========== ====================== ======================== ==============
core_clk    0.8889 ns, 1.125 GHz   0.8333 ns, 1.2 GHz       25.0 ps
axi_clk     1.7778 ns, 562.5 MHz   1.6666 ns, 600 MHz       50.0 ps
rxclk_f     0.9035 ns, 1.1068 GHz  0.8533 ns, 1.171875 GHz  25.6 ps
            (53.125 GBd)           (56.25 GBd)
rxclk_h     1.8070 ns, 553.4 MHz   1.7066 ns, 585.9375 MHz  51.2 ps
            (26.5625 GBd)          (28.125 GBd)
scan_clk    10.0 ns, 100 MHz       10.0 ns, 100 MHz         300.0 ps
=========== ====================== ======================== ==============

axi_clk's period is exactly twice core_clk's and their rising edges are
aligned, and the other relations of section 2.1 hold. The signed-off modes
are given in the following table. func_112 is the main mode.

========= ================================================== ===============================
Mode      Case analysis                                      Clocks at registers
========= ================================================== ===============================
func_112  test_mode 0, scan_en 0, rxclk_h stopped at the     core_clk, axi_clk, rxclk_f
          output of its mux AND gate
func_56   test_mode 0, scan_en 0, rxclk_f stopped at the     core_clk, axi_clk, rxclk_h
          output of its mux AND gate
shift     test_mode 1, scan_en 1                             scan_clk
========= ================================================== ===============================

Release 3.0's modes state the applied rate after the mux's AND gates, not
on their enable inputs, so that both modes time the clock-gating setup and
hold checks of both enables at their AND gates, at SS with OCV and at FF:
rxclk_f's at 853.3 ps and rxclk_h's at 1,706.6 ps. These checks hold each
enable to changing only while its own clock is low, on which section 2.2
rests the shortest mux output pulse.

Operation at release 2.0's lane rates has no mode of its own. Section 13.9
shows that the sign-off at the grade's clocks covers it.

13.3 Targets kept
-----------------

The targets that the grade keeps from release 2.0 are given in the
following table.

============================== ========================================== ========
Target                         Value                                      Section
============================== ========================================== ========
clock uncertainty              3% of the period for setup, 8 ps for hold  9
PHY data and triggers          35% of the lane period outside the lane    9.2
AXI4-Lite                      890 ps outside the block, each way         9.3
lane word clock, both rates    350 ps insertion and 80 ps skew, from the  9.4
                               lane pin through the mux
core_clk and axi_clk           595 ps insertion and 100 ps skew, from     9.4
                               the block port into every lane
trigger latency                within 5 word clocks                       6.4
SLVT cells                     at most 25% of each level's cells          9.5
static IR drop                 1.0% in the lane, 2.0% at the top          10.4
routing layers                 lane to M6, top to M7 with a third of M7   10.3
                               kept free
channels                       at most 10 um wide                         10.1
spare cells                    release 1.2's bars                         11.3
============================== ========================================== ========

13.4 Port budgets
-----------------

The port budgets of section 9 and the lane's own budgets toward the top
(*Redshank-ED Timing Constraints*, section 5.3) are given at both releases'
clocks in the following table. The outside figure is the part of the period
that the neighbour takes. The inside figure is the period less the outside
figure and the setup uncertainty, and is left to the block. All figures are
in ps.

=============================== ========= ========= ========= ========= =========
Ports                           Clock     Outside   Outside   Inside    Inside
                                          2.0       3.0       2.0       3.0
=============================== ========= ========= ========= ========= =========
PHY data and trigger (35%)      rxclk_f   316.2     298.7     560.2     529.0
PHY data and trigger (35%)      rxclk_h   632.5     597.3     1120.3    1058.1
s_axi_* inputs and outputs      axi_clk   890.0     890.0     834.5     726.6
lane csr_* ports (70%)          axi_clk   1244.5    1166.6    480.0     450.0
lane smp_data, smp_valid (60%)  core_clk  533.3     500.0     328.9     308.3
every data port in shift (30%)  scan_clk  3000.0    3000.0    6700.0    6700.0
=============================== ========= ========= ========= ========= =========

The PHY data are phy_symbols and phy_samples, and the trigger is
err_trigger. The lane's csr_* ports are its register bus inputs and
outputs.

Every inside figure but the shift figure shrinks. The AXI4-Lite port loses
the most, 107.9 ps, because its outside budget is a fixed 890 ps, and it
keeps 726.6 ps in each direction. The PHY inputs lose 31.2 ps, so the setup
spare of section 9.2 falls to about 470 ps at rxclk_f. The lane's register
bus loses 30.0 ps and its sample bus 20.6 ps. The reset ports (rx_rst_n,
core_rst_n) and the idle scan ports of the functional modes are bounded to
one core_clk period, 833.3 ps, and axi_rst_n to one axi_clk period,
1,666.6 ps.

13.5 Lane word clock tree
-------------------------

The trigger is due at its pin 529.0 ps after the edge at the lane's clock
pin at 56.25 GBd, 62% of the 853.3 ps period. That is the period less the
298.7 ps output budget and the 25.6 ps setup uncertainty. The trigger
flop's clock-to-output, its port buffer and the wire to the pin take about
190 ps at SS with the 5% late derate. The word clock must therefore reach
the trigger flop within 529.0 - 190 = 339 ps of the lane pin. In release
2.0 the same sum gave 560.2 - 190 = 370 ps, above the 350 ps limit, so the
limit alone bound the tree. At the grade the trigger binds first, and a
tree at the full 350 ps would miss the trigger by about 11 ps.

The lane's tree is therefore built to 330 ps at SS through the mux at both
rates, which leaves about 9 ps for the spread of the flop-to-pin delay
after routing. A tree that ends above 339 ps at the trigger flop is
accepted only if the trigger's path is shortened by at least the excess,
with the trigger flop and its port buffer placed closer to the pin. The
350 ps limit still stands for every register, and the 80 ps skew limit is
unchanged. At 28.125 GBd the trigger is due at 1,058.1 ps and does not
bind.

13.6 Histogram increment
------------------------

The increment budget of section 9.1 at the grade's core clock is given in
the following table.

=================================== =========== ===========
Item (ps)                           Release 2.0 Release 3.0
=================================== =========== ===========
core_clk period                     888.9       833.3
setup uncertainty (3%)              26.7        25.0
macro clock to output (218 + 10%)   240.0       240.0
macro write setup                   55.0        55.0
macro clock skew                    20.0        20.0
left for select, forward, increment 547.2       493.3
placed margin required (5%)         44.4        41.7
=================================== =========== ===========

The macro's own delays do not scale with the clock, so the logic between
the macro's output and its write loses 53.9 ps, about 10% of its budget.
This path set release 2.0's core clock (section 9.1), and it is the path
that the grade is most likely to miss. Placed timing must leave at least
41.7 ps on it. The macro figures rest on the typical view and are
estimates.

13.7 Figures counted in cycles
------------------------------

The figures that sections 2.2, 3.1, 6.3, 6.4 and 6.7 give as a number of
cycles are given in time at both releases' clocks in the following table.

============================== ================================ =========== ===========
Figure                         Count                            Release 2.0 Release 3.0
============================== ================================ =========== ===========
shortest mux output pulse      high phase of rxclk_f            451.75 ps   426.65 ps
word clock gap in a switch     3 rxclk_f and 3 rxclk_h cycles   8.13 ns     7.68 ns
select forced in reset         16 rxclk_f edges                 14.5 ns     13.7 ns
rx_rst_n length needed         29 rxclk_f and 3 rxclk_h cycles  31.6 ns     29.9 ns
core_rst_n, axi_rst_n needed   switch gap and 5 rxclk_h cycles  17.2 ns     16.2 ns
rx_rst_n minimum                                                40 ns       40 ns
core_rst_n, axi_rst_n minimum                                   24 ns       24 ns
trigger latency                5 word clocks at the full rate   4.52 ns     4.27 ns
counter window                 2^32 words at the full rate      3.88 s      3.66 s
============================== ================================ =========== ===========

The minimum reset lengths stay at 40 ns and 24 ns, because they must also
cover operation at release 2.0's lane rates (section 13.9). The netlist
simulation of rate switches checks every pulse at the mux output against
426.65 ps at the grade's clocks. Firmware reads or clears the counters at
least every 3.66 s at 56.25 GBd, against 3.88 s in release 2.0.

The boundary of section 7.6 between an access that the core serves and one
that is answered as in reset moves with core_clk. An access taken at the
first axi_clk edge after core_rst_n rises is served when the release falls
less than one core_clk period after the axi_clk edge before it, 833.3 ps
at the grade against 888.9 ps. The examples of section 7.6 keep their
outcomes. A release between 833.3 ps and 888.9 ps after an axi_clk edge,
served in release 2.0, is answered as in reset at the grade.

13.8 Sample FIFO and synchronizers
----------------------------------

The sample FIFO is written once per LOCKED word on the word clock and read
once in every core_clk cycle in which it is not empty (section 6.8). Its
rate margin, the read rate over the highest write rate less one, is given
in the following table. The recovered clocks follow the far transmitter, so
the margin is also given with rxclk_f 200 ppm fast against the chip PLL,
the offset of two references of 100 ppm each.

================================= ========== ============ ========= ===========
Case                              core_clk   rxclk_f      Margin    At 200 ppm
================================= ========== ============ ========= ===========
release 2.0                       1.125 GHz  1.1068 GHz   1.65%     1.63%
release 3.0                       1.2 GHz    1.171875 GHz 2.40%     2.38%
release 3.0 at 53.125 GBd         1.2 GHz    1.1068 GHz   8.42%     8.40%
================================= ========== ============ ========= ===========

The margin grows at the grade, and the FIFO still never fills and needs no
full flag. At the half rate the read rate is more than twice the write rate
in every case. The grade must not run at 56.25 GBd with release 2.0's core
clock of 1.125 GHz, because the read rate would then be 4.0% below the
write rate and the FIFO would overflow.

The settling time of a two-flop synchronizer is the period of its clock
less the first flop's clock-to-output and the second flop's setup, which
take about 145 ps together for the kit's flops at SS (about 105 ps and
40 ps). The settling times are given in the following table.

=========== ================================================ =========== ===========
Clock       Synchronizers                                    Release 2.0 Release 3.0
=========== ================================================ =========== ===========
core_clk    FIFO write pointer and write reset flag,         744 ps      688 ps
            core_rst_n and rx_rst_n in the core domain
rxclk_f     rate mux enables, and in func_112 the word       759 ps      708 ps
            clock's FIFO read reset flag, enable feedback,
            control and command requests, and rx_rst_n and
            core_rst_n in the receive domain
rxclk_h     as rxclk_f, in func_56                           1662 ps     1562 ps
axi_clk     acknowledges, switch, lock and rate status,      1633 ps     1522 ps
            receive reset flag, axi_rst_n and rx_rst_n in
            the axi_clk domain
=========== ================================================ =========== ===========

Every settling time shrinks with its period, by 50.2 ps to 111.2 ps, and
the shortest is 688 ps on core_clk. The synchronizers keep their two
flops. The crossing bounds of the constraints are the shorter period of
the two clocks, 833.3 ps between a word clock and core_clk, 853.3 ps
between rxclk_f and rxclk_h or axi_clk, and 1,666.6 ps between rxclk_h and
axi_clk.

13.9 Operation at release 2.0's lane rates
------------------------------------------

The grade also runs with rxclk_f at 0.9035 ns and rxclk_h at 1.8070 ns
(53.125 GBd and 26.5625 GBd) while core_clk runs at 0.8333 ns and axi_clk
at 1.6666 ns. A part signed off at the grade's clocks meets every target
there, for the following reasons.

- Setup. Every path inside a word clock domain, and every half-cycle path
  of the mux's enable flops, has a longer period than at sign-off. The
  paths of core_clk and axi_clk run at the clocks of sign-off. Each
  crossing bound is the shorter period of its two clocks, and none is
  shorter than at sign-off: 833.3 ps between a word clock and core_clk as
  before, 903.5 ps against 853.3 ps between rxclk_f and rxclk_h or
  axi_clk, and 1,666.6 ps between rxclk_h and axi_clk as before.
- Hold. A hold check compares a launch and a capture at the same edge, so
  it does not depend on the period, and the 8 ps uncertainty is fixed. On
  the half-cycle paths of the mux's enable flops the hold margin grows with
  the half period. The PHY's minimum of 0 ps at the lane pin is unchanged.
- Port budgets. The lane's part of a PHY input or trigger path is a delay
  that does not change with the period, and the PHY budgets are 35% of the
  period. At each rate the PHY must meet the budget of the following
  table, and the lane then has the inside figure beside it.
- Other figures. The FIFO margin is 8.42% (section 13.8), every
  synchronizer on a word clock settles longer than at sign-off, the
  resets need 31.6 ns and 17.2 ns against their 40 ns and 24 ns minimums,
  and the shortest pulse at the mux output is 451.75 ps. The netlist
  simulation checks pulses against 426.65 ps, which therefore covers both
  rates.

The PHY budgets at the four lane rates are given in the following table,
in ps.

============ ========== ============================ ==========================
Lane rate    Period     PHY data and trigger,        Lane inside, PHY inputs
                        outside (35%)                and trigger due
============ ========== ============================ ==========================
56.25 GBd    853.3      298.7                        529.0
28.125 GBd   1706.6     597.3                        1058.1
53.125 GBd   903.5      316.2                        560.2
26.5625 GBd  1807.0     632.5                        1120.3
============ ========== ============================ ==========================

A PHY built for release 2.0's budgets at 53.125 GBd therefore gives the
grade 31.2 ps more room on its inputs and on its trigger than the sign-off
allowed, and 62.2 ps more at 26.5625 GBd.

13.10 Power
-----------

The power goals of the grade hold at TT on the workload at the grade's
clocks (func_112). They are at most 14.93 mW for each lane and at most
242.0 mW for the top, lanes included. They are release 2.0's goals of 14.10 mW and
234.0 mW with each part scaled by the frequency of the clock that drives
it. The 3 mW that sign-off adds to each macro and the macros' leakage,
about 100 mW together, are not scaled. The derivation is given in the
following table, in mW.

=============================== ================== ======= ======= ===========
Part                            Clock              2.0     Scale   3.0
=============================== ================== ======= ======= ===========
each lane                       rxclk_f            14.10   1.0588  14.93
eight lanes                     rxclk_f            112.8   1.0588  119.4
top's own dynamic power         core_clk, axi_clk  21.2    1.0667  22.6
macro additions and leakage     none               100.0   1       100.0
top, lanes included                                234.0           242.0
=============================== ================== ======= ======= ===========

The lane's power is nearly all on the word clock, and scales with rxclk_f
(56.25 / 53.125). Its parts on core_clk and axi_clk (the FIFO's read side
and the register file) scale by 1.2 / 1.125 and its leakage not at all,
which together move the lane's figure by less than 0.01 mW. The top's own
dynamic power is that of its logic, its clock tree and the macros'
accesses, all on core_clk and axi_clk. Release 2.0's figures of 12.36 mW a lane and 220.10 mW for the
top, scaled in the same way, give about 13.1 mW and 227 mW, inside the
goals. Both goals lie below the figures at which the drops met their
shares, release 1.3's 15.67 mW a lane (section 12.1) and 246.8 mW for the
top (section 10.4), so the power grid needs no change for the grade.

13.11 Resets read as data
-------------------------

Each reset is asserted at no clock edge. In release 3.0 no logic reads a
reset synchronizer's output in a clock domain that the reset does not
clear, or drives a block output from it, without two synchronizing flops
of the reading clock between. No register that another domain takes as a
whole changes at a reset's assertion either, so each response and each
sample word is decided once, as a whole. The registers that another domain
reads in this way are given in the following table, with what a reset does
to them.

=============================== ====================== ==========================================
Registers                       Read by                In reset
=============================== ====================== ==========================================
lane snapshot copies            lane register file     keep their values, since their clocks run
                                                       only in a SNAPSHOT. The register file
                                                       reads them as 0 from RX_RESET's rise until
                                                       the receive side has taken the next
                                                       SNAPSHOT
CTRL, the control load and      lane register file,    cleared by the synchronized receive reset,
command registers and the       receive side           at the axi_clk edge after RX_RESET rises
status synchronizers
FIFO entries, ``smp_data``      FIFO read side, top    keep their values. ``smp_data`` changes
                                                       only with a new word, which ``smp_valid``
                                                       shows
core's answer (data and error)  top registers          keeps its value. The ready and valid flags
                                                       that the reset clears decide whether the
                                                       top registers take it
HIST_LANE, HIST_WORDS           core side, at a START  cleared by axi_rst_n through two
                                                       synchronizing flops, at the third axi_clk
                                                       edge after the assertion
=============================== ====================== ==========================================

The figures that move against section 7.6, interface section 5.3 and the
lane registers are given in the following table. An edge that falls inside
the first synchronizing flop's setup and hold window may take an assertion
or release at that edge or at the next one, and every figure that follows
the flop moves with it.

=============================== =========================================== ===========================================
Figure                          Release 2.0                                 Release 3.0
=============================== =========================================== ===========================================
core_rst_n assertions that turn from the handshake edge to the response     from two axi_clk periods before the
a core access into SLVERR,      edge                                        handshake edge to two periods before the
read data 0                                                                 response edge
RX_RESET rises                  at once, at rx_rst_n's assertion            at the second axi_clk edge after the
                                                                            assertion
RX_RESET falls                  as section 6.7 and interface section 9      two axi_clk edges later than in release 2.0
                                give it
CTRL and CMD writes refused     while the receive reset is asserted, as     while RX_RESET reads 1
                                RX_RESET shows it
CTRL, LOCKED, RATE_BUSY,        at the first axi_clk edge after the         CTRL at the third axi_clk edge after the
RATE_APPLIED and CMD_BUSY       assertion                                   assertion, and LOCKED, RATE_BUSY,
return to 0 under rx_rst_n                                                  RATE_APPLIED and CMD_BUSY by that edge
snapshot reads give 0           while the receive reset is asserted, then   from RX_RESET's rise until the receive
                                from the copies, which the reset clears,    side has taken the next SNAPSHOT
                                until the next SNAPSHOT
``smp_valid`` low               from a reset's assertion                    from the first core_clk edge after the
                                                                            assertion
``smp_data`` in reset           0 from the first core_clk edge after the    the last word shown, until a new word
                                assertion
HIST_LANE and HIST_WORDS        at the first axi_clk edge after axi_rst_n   at the third axi_clk edge after the
return to 0                     is asserted                                 assertion
=============================== =========================================== ===========================================

A core access that core_rst_n meets in the last two axi_clk periods before
its response edge ends as the core side had answered it: with OKAY and the
core's value where the answer was taken before the core's ready register
fell, and otherwise with SLVERR and read data 0 (section 7.6). A core access
whose handshake follows an assertion by less than two axi_clk periods ends
with SLVERR and read data 0, a HIST_STATUS read too. A HIST_STATUS read
whose handshake edge is followed by a core_rst_n assertion before the next
core_clk edge reads CORE_RESET with OKAY after 2 axi_clk cycles. A CTRL or
CMD write whose request reaches the lane in the first two axi_clk cycles of
an rx_rst_n assertion, before RX_RESET reads 1, gets OKAY and is then undone
by the reset, as a write made just before the assertion is. A SNAPSHOT
write that axi_rst_n meets before its response is taken by the receive side
or not, and the snapshot registers read 0 until the receive side has taken
a SNAPSHOT. A HIST_CTRL
write whose request the axi_clk side raised before axi_rst_n reached it is
performed with the HIST_LANE and HIST_WORDS values written, and one whose
request was not raised is not performed. ``smp_valid`` is the FIFO's valid
register itself, so the sample bus may show, until the first core_clk edge
after either reset is asserted, the last word from before the flush. The
latencies of section 7.6 are unchanged.
