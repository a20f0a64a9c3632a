.. ==========================================================================
.. verification.rst : testbenches, runs and measured figures
.. ==========================================================================

=================================
Redshank-ED Verification Plan
=================================

1. Testbenches
==============

Two self-checking testbenches check the RTL against a SystemVerilog
reference model. ``lane_tb`` holds one ``redshank_lane`` as ``dut`` and
reaches it through its register bus and sample bus. ``top_tb`` holds one
``redshank`` as ``dut`` and reaches it through the AXI4-Lite port alone. Both
were written from the specification and the port and register map. They use
the ports only, set no parameter, read no file and use no DPI.

Each bench has a watchdog and prints ``BENCH PASS`` or ``BENCH FAIL`` as its
last line. A run is selected by ``+test=NAME``. The core clock takes
``+period_ns`` when it is given. Every mismatch is printed with the time and
the expected and observed values.

2. Reference model and stimulus
===============================

The model is made of four packages, listed in the following table.

=================== ====================================================
Package             Contents
=================== ====================================================
pam4_pkg            Gray map, PRBS13Q and PRBS31Q streams, self-seeding,
                    per-word error figures, sample entries
phy_source_pkg      PHY words with errors stepped across a chosen eye or
                    at random levels, ADC codes by level with noise
lane_model_pkg      lock states, counters, 16-class statistics, trigger
                    rule, locked-word stream with running totals
hist_model_pkg      eight slot copies of 1,024 32-bit bins with saturation
                    and SAT flags, runs, clear, 35-bit readout sum
=================== ====================================================

The PHY stimulus draws each ADC code from the transmitted level of symbol
6i, so a lane that classes a sample by another symbol, or takes the symbols
in the wrong time order, fails the statistics and histogram checks. The
level means of lane k are offset by k - 4 codes, so words of one lane fall
into other bins than those of its neighbours.

The model keeps the running totals of every word that it counts. A command
crosses from axi_clk to the word clock, so the word at which a SNAPSHOT or
CLEAR acts is open. The bench therefore accepts a snapshot when one word
boundary between the CMD write and the fall of CMD_BUSY explains every
counter and statistic at once. Where sparse errors leave several boundaries
possible, all of them are kept until a later snapshot decides. The first
locked word after a reset, a rate switch or a pattern change is open in the
same way. The lane bench takes it from the first word on the sample bus,
and the top bench from the next snapshot. Errors are injected only once
STATUS shows the lane locked. The lane rx_reset run also checks the first
lock after rx_rst_n exactly, with errors placed around it (section 4.2).

The histogram check reads every bin that the model can have filled and
compares the copies with the old contents plus a run of consecutive locked
words of the selected lane. The first word is searched from 24 words before
START. The sum of the bins read must equal eight samples per binned word,
so that no other bin holds a hit.

3. Clocks and resets
====================

The bench clocks are listed in the following table. Each lane's two word
clocks take their own phase, and a frequency offset of a few ppm, so that
the crossings meet every alignment with the core clock.

=========== ============ ================================================
Clock       Period       Bench source
=========== ============ ================================================
core_clk    0.8889 ns    ``+period_ns``, edges on an absolute grid
axi_clk     1.7778 ns    every other core_clk edge, in the same time step
rxclk_f     0.9035 ns    per lane, random phase, offset (k - 3.5) x 20 ppm
rxclk_h     1.8070 ns    per lane, random phase, offset (k - 3.5) x -15 ppm
scan_clk    10 ns        lane commands run only, in capture mode
=========== ============ ================================================

In capture mode (``test_mode`` = 1, ``scan_en`` = 0) core_clk, axi_clk and
both word clocks are stopped at a falling edge and then parked low and high
in turn, while the register bus is driven on scan_clk.

The specification wants both word clocks of a lane running while RATE
changes and while any reset is asserted, and says nothing more of them. The
top bench therefore stops word clocks between resets and rate switches:
both clocks of a lane that the run leaves idle, and the clock of the other
rate on a lane that the run uses. A clock stops after a whole low phase and
starts again with a rising edge, with a new phase. A lane that a run leaves
idle keeps its reset controls and is not checked. Every clock runs again
before each reset and each rate switch. The workload runs keep every clock
running, because their activity gives the power figure.

The PHY presents a word 100 ps after the rising edge of the clock of the
rate that it sends. ``err_trigger`` is sampled 50 ps after each word clock
edge. Resets are asserted at their minimum lengths: rx_rst_n 40 ns,
core_rst_n 24 ns and axi_rst_n 24 ns. Each run starts with all resets
asserted together for 40 ns with the clocks running.

4. Lane bench runs
==================

The lane bench runs are listed in the following table.

============== ================================================================
Run            Coverage
============== ================================================================
workload       PRBS13Q at rate 0, errors on each eye and at random levels,
               bad words, TRIG_LEVEL 0 and 3, full snapshots, sample bus,
               figures
pattern        PRBS31Q at rate 1, TRIG_LEVEL 8, loss of lock after four bad
               words and relock at word m+3, garbage until clean words
               return, CLEAR alone, pattern change back to PRBS13Q
rate           twenty RATE switches under traffic, a second write of the same
               value and a reversal during a switch (L1), counters and
               statistics after every relock, trigger pulse width against
               the word clock of the applied rate
rx_reset       SUM and SQUARES of every class past 2^16 three times: before
               and after SNAPSHOT with CLEAR, and after rx_rst_n, with every
               snapshot word read as 0 after the reset; rx_rst_n alone at each
               rate, start swept over 36 steps of 0.9 ns through a rate switch
               (L2) and 12 steps of 0.45 ns after a word (FIFO transfer);
               RX_RESET and CTRL writes from the first request after the
               assertion and after the release (section 4.1); the first
               lock after rx_rst_n from rate 0 and rate 1 (section 4.2)
core_reset     core_rst_n alone, start swept over 120 steps of 0.1 ns after a
               word (FIFO transfer), smp_valid low during the reset, order and
               flush of the sample bus, counters unchanged
axi_reset      axi_rst_n alone at each rate with errors and triggers going on
               (O3), a LANE_ID read and a CTRL write at each of the first
               five axi_clk edges after the release (section 4.3), CTRL reads
               0, lock and applied rate kept, start swept over 36 steps of
               0.9 ns through a switch (L1)
all_resets     all three resets together, eight times, a switch in progress,
               core and axi released at 24 ns or with rx_rst_n at 40 ns
commands       CTRL and CMD refused while RX_RESET, unlisted and read-only
               addresses, spare class words, CTRL read back and reserved bits,
               CMD while CMD_BUSY, SNAPSHOT with CLEAR, each of the 111
               snapshot words refused while CMD_BUSY, then LANE_ID, an
               unlisted word and two rate switches on scan_clk alone in
               capture mode
random_start   the workload after a random start state (seed 11)
============== ================================================================

Every lane run checks the register bus answer in cycle n+2 and all three
outputs at 0 outside it, the trigger of every locked word against the rule
at a latency of at most five word clocks, and every word on the sample bus
against the model.

4.1 RX_RESET edges
------------------

In the rx_reset run the reset is asserted 0.2 to 1.4 ns before the axi_clk
edge that takes a request. That request, a STATUS read or a CTRL write,
must already see RX_RESET = 1. From the release, STATUS reads or CTRL writes
follow back to back, starting 0 to 2 cycles late, until one shows the lane
out of reset. The receive side's reset flag falls no earlier than the second
rxclk_f edge after the release, and it reaches the register file through
two flops on axi_clk. No answer may therefore show RX_RESET = 0, or accept a
CTRL write, for a request taken before the second axi_clk edge after that
rxclk_f edge. The first CTRL write that is accepted must read back and be
loaded. The bench takes each reset synchronizer and flag synchronizer to be
at least two flops.

4.2 First lock after rx_rst_n
-----------------------------

Word n below is the word that the PHY presents just after the n-th rxclk_f
edge after rx_rst_n rises. Section 6.2 of the specification makes word 4 the
first seed and word 9 the first counted word. The lane always leaves
rx_rst_n at rate 0, so this bound exists on rxclk_f alone. The rx_reset run
reaches rxclk_h as the rate at which the reset is asserted. It checks the
bound four times, twice from a lane locked at rate 0 with PRBS13Q and twice
from a lane locked at rate 1 with PRBS31Q, with the release 0.2, 0.4, 0.6
and 0.8 ns after an rxclk_f edge. Section 6.2 of the specification gives
the first seed after a rate switch (the word that the capture stage takes
at the third edge of the new clock at the mux output); the bench does not
check that word exactly, and takes the first lock after a switch to
rxclk_h as in section 2.

The PHY places errors in the words listed in the following table.

======= ================================== =================================
Word    Errors                             Role at the stated lock
======= ================================== =================================
3       five symbols at any level          before the seed, not compared
4       symbols 0 to 2, one level off      seed, outside the seed state
5 to 8  none                               verify words
9       three symbols across eye 2         first counted word
10      one symbol across eye 0            counted
11      two symbols at any level           counted
======= ================================== =================================

A seed one word earlier fails its first verify word (word 4), and a seed one
word later fails at word 9. Either way the lane seeds again three words
later and counts none of the errors of words 9 to 11. The first word on the
sample bus must be word 9, and a snapshot of every counter and class about
40 words later must match the model with no word left open.

The check was seen to fail on bad inputs. With the model's seed moved one
word earlier or one word later in the bench, and with the receive reset
synchronizer of a copy of the RTL given one flop more or one flop less
(build folder h_lane_bench), all four cases failed on the first sample bus
word and on the snapshot. With one flop more or less the first word on the
sample bus came 8 words after word 9.

4.3 Requests after axi_rst_n
----------------------------

Section 6.8 of the specification has the lane take register bus requests
from the third axi_clk edge after axi_rst_n rises, counting the first edge
after the rise as the first. In the axi_reset run axi_rst_n is asserted for
24 ns ten times at each rate, with errors and triggers going on, and
released 0.3 or 1.3 ns after an axi_clk edge. Each time one request is
presented so that the lane samples it at edge 1, 2, 3, 4 or 5, a LANE_ID
read in five of the resets and a CTRL write in the other five. The required
outcomes are given in the following table.

======== ================================ ======================================
Edge     LANE_ID read                     CTRL write
======== ================================ ======================================
1, 2     no answer in any cycle           no answer, CTRL reads 0 and the
                                          receive side keeps TRIG_EN and
                                          TRIG_LEVEL
3, 4, 5  OKAY with 0x4C4E0100 two cycles  OKAY two cycles later, CTRL reads the
         later                            value written and the receive side
                                          applies it
======== ================================ ======================================

The dropped writes carry TRIG_EN 0 and TRIG_LEVEL 7, and the served ones
TRIG_LEVEL 5, 3 and 6. After each write the PHY sends words with 1 to 7
symbol errors, so that the trigger shows which controls the receive side
holds. The register bus monitor fails any answer outside the expected
cycle, during the reset as well.

The check was seen to fail on bad inputs. With the bench expecting an answer
from edge 2 on, the run failed with 11 mismatches. With the axi_clk reset
synchronizer of a copy of the RTL given one flop more, the requests at edge
3 were not answered (23 mismatches), and with one flop less the requests at
edge 2 were answered (32 mismatches).

4.4 Release 1.3 runs
--------------------

Release 1.3's bench is part of its patch and runs on the patched copy of
the sources. Its model fires at TRIG_LEVEL 0 on each loss of lock, at the
word of the RELOCKS increment, and applies a placed CTRL load as section
6.4 of the specification gives it: TRIG_EN and the choice of level 0 from
the load's word, the threshold one word later. Three runs are added, each
checked word by word against the model and against tables written from
section 6.4, and each failing on release 1.1's RTL.

================ ==============================================================
Run              Coverage
================ ==============================================================
trigger_lock     LANE_ID 0x4C4E0101 and its fields, also after a refused
                 write; eight losses of lock at rate 0, three of them eleven
                 words apart, and two at rate 1, each one pulse of one word
                 clock at the fourth edge after the fourth bad word, rising
                 edges against RELOCKS; SNAPSHOT with CLEAR placed one word
                 before, at and after the fourth bad word
trigger_errors   level 0 with words of 1 to 7 errors, runs of 1 to 3 bad words
                 and 300 random words, none firing; levels 1 and 9 word by
                 word, the fourth bad word included; TRIG_EN 0 with losses of
                 lock and errored words; TRIG_EN loads with the load's word
                 one before, at and one after a loss of lock; level 0 to 9
                 in two writes, as section 6.4 advises
trigger_loads    TRIG_LEVEL loads 0 to 1, 1 to 0, 0 to 9 and 9 to 0 with the
                 load's word at, one before and one after a loss of lock, and
                 over errored words (1 to 9, 9 to 1, 0 to 9 with one error at
                 the load's word); rx_rst_n after each edge from the first bad
                 word to the trigger edge and just before and after it;
                 PATTERN and RATE loads swept over nine words round the bad
                 words, with the bad words counted, RELOCKS and the pulses
================ ==============================================================

The bench places a CTRL write at an axi_clk edge between 35% and 65% of an
rxclk_f period after an rxclk_f edge, where the load lands on a fixed word,
and finds that word from behaviour by two rules (the first word to fire
after TRIG_EN 0 to 1, the last to fire after TRIG_LEVEL 2 to 9), each in
both halves of the window. All four agree on both RTLs: the load's word is
word K + 3, where K words were presented before the request edge. A shift of every load by the same word
would not be seen, since the specification gives no delay from the write
to the load; only the timing of the threshold against TRIG_EN and the
level-0 choice is checked on its own. The workload run now has one loss of
lock at level 0, the rate run uses level 1, and the lane rate netlist run
(section 11) adds a loss of lock at level 0 at each rate. The top bench
reads ID 0x52530102 and LANE_ID 0x4C4E0101, and its rate run puts lane 1 at
level 0: three bad words give no pulse, four give one at the pin, and
RELOCKS goes up by one.

5. Top bench runs
=================

The top bench runs are listed in the following table, with the lanes that
each run uses. The triggers of every used lane are checked. Lanes 1 to 7
each take a full snapshot of every counter and class in at least one run, which reads
every snapshot register. Lane 0 is checked on its counters and COUNT words.
Outside the workload the PHY draws one ADC code per level on a lane that
the run bins, so that a histogram check reads 16 bins per lane rather than
48, and nine codes per level on the other lanes, so that every code bit is
set and cleared within each class. The level means are 10, 21, 42 and 61
with the lane number XORed into bits 2:0, so that each lane still has bins
of its own.

============== ================================================================
Run            Coverage
============== ================================================================
workload       lanes 6 and 7 at rate 1, PHY errors on every lane, three codes
               per level, a run of 800 words of lane 3, full snapshots of
               lanes 3 and 6 and counter snapshots of the others, figures
hazards        codes restricted to two per level on lanes 2 and 5, so one
               slot hits one bin or both halves of one row in consecutive
               cycles (rate 0) and two cycles apart (rate 1) (O1)
select         HIST_LANE and START in consecutive transfers after runs of
               another lane (O2), HIST_LANE and HIST_WORDS written while
               running, axi_rst_n during a run of lane 5 (case 2)
refusals       DECERR for unmapped and unaligned addresses, SLVERR for
               read-only registers, window writes, unlisted lane registers,
               strobes other than 1111 and HIST_CTRL with two commands, write
               and read in one cycle, split address and data, window read,
               START and CLEAR while running and while clearing, STOP; then
               rx_rst_n of every lane in capture mode (test_mode 1, scan_clk
               following axi_clk), with STATUS and CTRL unchanged
core_reset     core_rst_n during a run of lane 2 at rate 1: refusals,
               CORE_RESET, contents kept, lane counts unchanged, access in the
               first cycle after; then a window read cut by core_rst_n 3.1 to
               10.6 ns after its address, always SLVERR (case 3), and a run of
               lane 2 after these sixteen resets
axi_reset      axi_rst_n alone during a run of lane 6 with lanes at both rates
               (O3), PRBS31Q and TRIG_LEVEL 4 to 7 on every lane, CTRL reads 0,
               lock and rate kept, then swept over a switch of lane 4 (L1);
               an access in each of the first five cycles after axi_rst_n
               (section 5.1)
rx_reset       rx_rst_n of every lane in turn, alone and at 40 ns, with a
               SNAPSHOT in flight: CTRL reads 0 during and after the reset,
               RX_RESET during it, CMD_BUSY 0 after it, a CTRL write in the
               first cycle after the release on even lanes, the neighbour keeps
               its lock; a run started during the reset bins the lane's first
               40 locked words; then PRBS31Q and TRIG_LEVEL 4 to 7 are loaded
rate           three RATE switches on lanes 2 and 6 under traffic with
               PRBS31Q, with a repeated write, counts after each relock; then
               a run of lane 2 at rate 1 through five losses of lock, spaced
               so that the stream pauses at every phase of the FIFO's Gray
               pointers
run_limits     a run of length 0, a run of 2^32 - 1 words stopped by STOP
               after 33,000 words of an all-zero stream on lane 0, STOP with no
               run, SAT flags, clear (L4); lane 4 counts PRBS31Q words
               meanwhile
random_start   the workload after a random start state (seed 5)
============== ================================================================

The lanes that each run uses are given in the following table. The other
lanes leave reset with the clocks running and are then stopped.

============== ================================================================
Run            Lanes used
============== ================================================================
workload       all
hazards        2 and 5
select         2, 4, 5 and 6
refusals       all, locked at rate 1 for the capture-mode check, then 2
core_reset     2
axi_reset      all
rx_reset       the lane under reset, then all for the snapshots
rate           1, 2 and 6, then 1 and 2 for the losses of lock
run_limits     0, 4 and 7, with 4 and 7 stopped after 9,500 words of lane 0
random_start   all
============== ================================================================

In the rx_reset run each lane is first locked to an all-zero stream with
five ADC codes, which a reference that has not been seeded would also
predict. The run started during the reset must begin exactly with the word
that the PHY presents just after the ninth word clock edge, counting the
first edge after rx_rst_n rises as the first (section 6.2 of the
specification). With that expectation moved to the tenth edge in a copy of
the bench (build folder h_top_bench), the run failed for every lane.

An all-zero stream is a PRBS13Q of state zero, so the lane locks to it with
no errors and every sample of a word falls in one bin (class 0, one code).
Every slot copy of that bin then rolls over 15, 255, 4,095 and 32,767 hits
in consecutive cycles. The run is stopped after about 33,000 words, so bit 15
of that bin is set in every copy, the readout's carry-save rows carry into
bit 16 from both groups of three slots, and the window sum of about 264,000
is compared exactly with the model. Lane 4 counts for about 9,500 words in
the same run, so that the COUNT of every class passes 4,096 before its full
snapshot.

In the core_reset run every window read that core_rst_n cuts before its
answer is due, seven axi_clk edges after its address, must end with SLVERR
and data 0 (section 7.6 of the specification). The bench accepted OKAY
before when RVALID came first. With OKAY expected for the last step in a
copy of the bench, the run failed on that step.

5.1 Accesses after axi_rst_n
----------------------------

Section 5.3 of the port and register map has AWREADY, WREADY and ARREADY
rise at the third axi_clk edge after axi_rst_n rises, counting the first
edge after the rise as the first, and the first transfer taken at the
fourth. In the axi_reset run axi_rst_n is asserted for 24 ns twenty times
with every clock running, and released 0.4 or 1.6 ns after an axi_clk edge.
Each time one access is presented before edge 1, 2, 3, 4 or 5: an ID read,
a LANE_ID read, a HIST_WORDS write or a CTRL write of a lane with the
controls that it holds, with address and data together. Every axi_rst_n of
the select and axi_reset runs is followed by an ID read presented before
edge 1. The required outcomes are given in the following table.

==================== ===============================================================
Item                 Outcome
==================== ===============================================================
ready outputs        low after edges 1 and 2, high from edge 3 until the access is
                     taken
access taken at      edge 4, or edge 5 for an access presented before edge 5
response raised at   two edges later for ID and HIST_WORDS, five for LANE_ID and
                     CTRL
response and data    OKAY, ID 0x52530100 (0x52530101 in release 1.1),
                     LANE_ID 0x4C4E0100
writes               HIST_WORDS and CTRL read back the value written
==================== ===============================================================

The check was seen to fail on a bad input. With the AXI ready registers of
a copy of the RTL leaving reset one edge late (build folder h_top_bench),
the axi_reset run failed with 50 mismatches and the select run with 2, on
ready outputs low after edge 3 and accesses taken at edge 5.


5.2 START with CLEAR
--------------------

The runs start_clear and start_clear_resets check the START with CLEAR of
release 1.1 (section 7.7 of the specification and section 6 of the port and
register map). start_clear uses lane 2 at rate 0 and lane 5 at rate 1, and
start_clear_resets uses lanes 3 and 6 at rate 0.

Edges are counted from the core_clk edge at which the START with CLEAR acts
(edge 0). The bench takes that edge as the third core_clk edge after the
axi_clk edge that takes the write, because the request is raised at the
next axi_clk edge and acts at the core_clk edge after it (section 7.6 of the
specification). Every later access is placed by its own handshake, so an
access taken d axi_clk edges after the write acts at edge 2d, and each is
also held to its latency in the table of section 7.6. A request that acts
at edge e sees the state left by edge e - 1.

Each run checks the bins as in section 2, and also reads every bin that
held hits before the clear, which must then hold only the new run's hits.
In start_clear_resets lane 3 steps the ADC code of each class through 0 to
63, so that a run of 256 words puts hits in every row of every bank before
the resets.

The cases are listed in the following table. The first eight belong to
start_clear and the others to start_clear_resets.

============================== ======================================== ==============================================
Case                           Stimulus                                 Exact check
============================== ======================================== ==============================================
idle, every read               START with CLEAR of 40 words, lanes 2    OKAY after 3 edges. HIST_STATUS 0x2 and
                               and 5 in turn, after a run that left     HIST_COUNT 0 at every edge up to 130, then
                               DONE set. HIST_STATUS and HIST_COUNT     HIST_STATUS 0x1 and at most e - 131 words.
                               read every 8 edges from edge 8, 10, 12   Both registers are read at every even edge
                               or 14 up to edge 132, each register      from 8 to 132. DONE and HIST_COUNT 40 at the
                               first in one of two trials               end, the bins hold exactly 40 consecutive
                                                                        locked words of the lane, and the old bins
                                                                        read 0
length 0                       START with CLEAR of 0 words, HIST_STATUS HIST_STATUS 0x2 up to edge 130 and 0x4 from
                               read at edge 128, 130 or 132 and         edge 132, HIST_COUNT 0, every bin 0
                               HIST_COUNT 8 edges later
requests during the clear      HIST_CTRL 0x5, 0x1, 0x4, 0x3, 0x6, 0x7   SLVERR for every HIST_CTRL value but 0, which
                               and 0x0 at edges 8 to 56, HIST_LANE 5,   gets OKAY. HIST_LANE and HIST_WORDS OKAY after
                               HIST_WORDS 12, a window read and a       2 edges, window read SLVERR with data 0 after
                               HIST_HIGH read before edge 90, during a  3 edges, HIST_HIGH 0. HIST_STATUS 0x2 at edge
                               START with CLEAR of 30 words of lane 2   128 and 0x1 at edge 136. 30 words of lane 2
                                                                        binned, HIST_LANE 5 and HIST_WORDS 12 read
                                                                        back, and the next START bins 12 words of lane
                                                                        5
STOP during the clear          STOP at edge 8, 128 or 130 of a START    OKAY. HIST_STATUS 0x2 at edge 16 (STOP at edge
                               with CLEAR of 40 words                   8), HIST_STATUS 0 and HIST_COUNT 0 at edge 136
                                                                        or 138 and later, no hit in the lane's bins,
                                                                        old bins 0
STOP after the run started     STOP at edge 132                         OKAY. HIST_STATUS 0x4 at edge 140, HIST_COUNT
                                                                        at most 2, and the bins hold exactly that many
                                                                        consecutive words
while RUNNING                  run of 100,000 words of lane 2, then     SLVERR for all but 0. HIST_STATUS RUNNING
                               HIST_LANE 5, HIST_WORDS 3 and HIST_CTRL  after each write, HIST_COUNT still growing,
                               0x5, 0x1, 0x4, 0x3, 0x6, 0x7 and 0x0     and after STOP the bins hold the old contents
                                                                        plus the run
while CLEARING after CLEAR     CLEAR, then HIST_CTRL 0x5, 0x1, 0x4,     SLVERR for all but 0 and STOP, which get OKAY.
                               0x3, 0x6, 0x7, 0x0 and 0x2 before edge   HIST_STATUS 0x6 during the clear and 0x4 at
                               130                                      edge 136, HIST_COUNT unchanged, all bins 0
idle, other values             HIST_CTRL 0x0, 0x3, 0x6, 0x7 and STOP    0 and STOP OKAY, the others SLVERR.
                               with DONE set                            HIST_STATUS 0x4 and HIST_COUNT unchanged
core_rst_n in each clear cycle START with CLEAR, then core_rst_n for 24 SLVERR for m up to 2 and OKAY from m = 3.
                               ns, asserted 0.2 or 0.7 ns after edge m, HIST_STATUS 0 when CORE_RESET falls and after
                               for every m from 0 to 129 in turn        edge 140, HIST_COUNT 0. In every bank a bin of
                                                                        row m - 1 reads 0 and a bin of row m keeps its
                                                                        count. All 1,024 bins against the model after
                                                                        the reset at m = 64, and HIST_STATUS 0 after a
                                                                        plain CLEAR that follows the last reset
first cycle after core_rst_n   core_rst_n for 24 ns after a run of 20   taken at the first axi_clk edge after the
                               words of lane 6, released 0.2 or 1.1 ns  release. After a release at 0.2 or 0.6 ns the
                               after an axi_clk edge, with a START with access is served with OKAY after 3 edges. The
                               CLEAR presented at once, and a           read then returns 0, and the START with CLEAR
                               HIST_STATUS read released at 0.2, 0.6 or gives HIST_STATUS 0x2 at edge 128 and 0x1 at
                               1.1 ns                                   edge 136, then DONE, HIST_COUNT 20 and 20
                                                                        words of lane 6 binned, with the old bins 0.
                                                                        After a release at 1.1 ns the access is
                                                                        answered as in reset after 2 edges, with
                                                                        SLVERR for the START with CLEAR and OKAY with
                                                                        0x8 for the read. HIST_STATUS and HIST_COUNT
                                                                        are then 0 after edge 140, and the bins of the
                                                                        run before are kept
axi_rst_n during the clear     START with CLEAR of 40 words of lane 6,  HIST_LANE and HIST_WORDS read 0. HIST_STATUS
                               then axi_rst_n for 24 ns from 0.3 ns     0x2 at edge 128 and 0x1 at edge 136 (reset
                               after edge 5 or edge 107                 after edge 5). DONE, HIST_COUNT 40 and 40
                                                                        words of lane 6 binned
axi_rst_n around the write     axi_rst_n for 24 ns from 0.3 ns after    no response, HIST_LANE and HIST_WORDS read 0.
                               the axi_clk edge that takes a START with Before the request, HIST_STATUS 0x4 and
                               CLEAR of 40 words of lane 6, or from 0.3 HIST_COUNT unchanged after edge 140 and the
                               ns after the next edge, which raises the bins kept. After it, HIST_STATUS 0x2 at edge
                               request                                  128 and 0x1 at edge 136, and 40 words binned
first cycle after axi_rst_n    HIST_LANE 6 and HIST_WORDS 40, then      taken at edge 4 and OKAY at edge 7.
                               axi_rst_n and a START with CLEAR         HIST_STATUS 0x2 at edge 128 and 0x4 at edge
                               presented before edge 1                  136, HIST_COUNT 0, and the old bins read 0
============================== ======================================== ==============================================

The reset cases of start_clear_resets take the histogram from one run over
every row and clear it further with each m, so that row m - 1 holds hits
until the reset at m and row m keeps them through it.

The outcome of an access in the first cycle after core_rst_n is derived from
section 7.6 of the specification. The ready register rises at the third
core_clk edge after the release and is read at the axi_clk edge that
follows the handshake. Times are counted here from the axi_clk edge before
the release, so the handshake edge is at 1.778 ns and the reading edge at
3.556 ns. After a release at 0.2 or 0.6 ns the third core_clk edge is at
2.667 ns, the register is high at the reading edge, and the access is served
with the latency of its kind (3 edges). After a release at 1.1 ns the third
core_clk edge is at 3.556 ns, the reading edge itself, where the register is
still low, so the access is answered as in reset (2 edges). A served
HIST_STATUS read returns the stopped engine's state, 0. A served START with
CLEAR copies the lane and length that HIST_LANE and HIST_WORDS still hold,
because core_rst_n does not clear them, and its clear and run follow the
table of section 7.7.

The response to a START with CLEAR that core_rst_n meets is also derived
from section 7.6. The write is answered at the third axi_clk edge after its
handshake, which is edge 3 of the clear. The axi_clk side reads the core's
synchronized reset at every edge from the handshake to that response edge.
An assertion between edges m and m + 1 is read there for m of 2 or less and
turns the response into SLVERR. For m of 3 or more the assertion comes after
the response, which stays OKAY.

The first version of start_clear_resets expected an access in the first
cycle after core_rst_n to be answered as in reset at both release times,
because the specification did not then say when the core serves it. That
check failed on the RTL of release 1.1 at 0.2 ns, where the START with CLEAR
was answered after 3 edges. The specification has since been settled, and
the check now expects one outcome for each release time, as derived above.
The HIST_STATUS read is made at 0.2, 0.6 and 1.1 ns, so that both outcomes
are checked for a read and for a write.

Every other check of start_clear and start_clear_resets was compared with
the present text of sections 7.6 and 7.7 of the specification and of
sections 5.3, 6 and 7 of the port and register map, and agrees with it. A
request that acts at edge e is checked against the state left by edge e - 1.
The rows cleared under core_rst_n between edges m and m + 1 are rows 0 to
m - 1, and all 128 for m of 128 or more. A write whose response is still open
when core_rst_n is asserted ends with SLVERR.

On the RTL of release 1.0, which refuses 0x5, start_clear fails 193 of 1,448
checks and start_clear_resets 1,184 of 7,349, among them the response and
the state of every START with CLEAR, the rows after every core_rst_n and
the ID.

All twelve runs pass on the RTL of release 1.1. Their times in the sign-off
bench check are given in the following table. The machine was shared with
other jobs during the check, so the CPU times are only indicative.

================== ========= ============
Run                Simulated CPU time (s)
================== ========= ============
workload           7 us      4.35
hazards            5 us      1.09
select             5 us      2.10
refusals           4 us      0.90
core_reset         5 us      1.02
axi_reset          9 us      4.10
rx_reset           8 us      3.37
rate               5 us      1.52
run_limits         35 us     6.11
random_start       7 us      3.47
start_clear        14 us     1.75
start_clear_resets 73 us     5.28
total                        35.05
================== ========= ============


6. Review findings and settled cases
====================================

The review findings and the cases settled in the specification are covered
by the runs in the following table.

=========================================== ===================================
Finding or case                             Runs
=========================================== ===================================
O1 same row, other half, read while written top hazards, workload
O2 select tree drains old lanes             top select
O3 axi_rst_n alone under a running lane     lane axi_reset, top axi_reset
L1 RATE reversed or rewritten in a switch   lane rate, lane axi_reset,
                                            top axi_reset
L2 resets during a switch and a transfer    lane rx_reset, lane core_reset,
                                            lane all_resets
L4 run length limit and sticky SAT flag     top run_limits
sample i measures symbol 6i, time order     every run with statistics or bins
axi_rst_n during a run keeps its lane       top select, top axi_reset
reset behind an accepted access             top core_reset
=========================================== ===================================

7. Results
==========

The results below were measured in Verilator 5.046, as sign-off builds and
runs the benches, with the lane bench at commit a84daba and the RTL at
commit bf6785a. The lane bench took 2.4 s, within the 40 s that sign-off
allows a bench. The top bench took 37.7 s in that measurement, and 19.6 s
since commit 486beeb (see below). CPU times vary with the load of the
machine, which had a load average of about 5 during the first measurement.

======================== ====== ======== =========================================
Run                      Result CPU (s)  Figures
======================== ====== ======== =========================================
lane workload            pass   0.09     lane_symbols_per_word 48,
                                         lane_samples_per_word 8
lane pattern             pass   0.09
lane rate                pass   0.30
lane rx_reset            pass   0.70
lane core_reset          pass   0.43
lane axi_reset           pass   0.28
lane all_resets          pass   0.13
lane commands            pass   0.10
lane random_start        pass   0.09     lane_symbols_per_word 48,
                                         lane_samples_per_word 8
top workload             pass   3.62     hist_samples_per_word 8,
                                         lane_symbols_per_word 48
top hazards              pass   0.55
top select               pass   1.08
top refusals             pass   0.52
top core_reset           pass   0.69
top axi_reset            pass   3.25
top rx_reset             pass   2.35
top rate                 pass   0.74
top run_limits           pass   4.09
top random_start         pass   2.69
======================== ====== ======== =========================================

The top rows are those of the sign-off bench check of the top bench of
commit 486beeb on the RTL of commit bf6785a (run folder
h_top_bench/signoff), which took 19.6 s for the ten runs at a load average
of about 14. The bench of commit b95e603, which stopped the idle clocks in
the workload runs too and took no full snapshot of lane 6, took 15.2 s in
the same check at a load average of about 5. The bench was also timed with
the options of ``scripts/run_benches.sh``, which take the kit's own cell
models, three times back to back with the bench of commit 869b430 at load
averages of 8 to 13 (build folder h_top_bench). The medians are given in
the following table.

============== ============== ============== =============================
Run            Before (s)     After (s)      Simulated time after (us)
============== ============== ============== =============================
workload       2.85           3.30           7
hazards        2.83           0.67           5
select         2.91           1.72           5
refusals       1.60           1.04           4
core_reset     2.57           1.16           5
axi_reset      3.33           3.75           9
rx_reset       3.70           2.39           8
rate           2.57           0.94           5
run_limits     6.63           4.96           35
random_start   2.92           3.49           7
total          31.91          23.42          90
============== ============== ============== =============================

Before the change the simulator spent about 90% of the time on the eight
lanes' sixteen word clocks, whose edges each start a full evaluation, and
the rest on core_clk and axi_clk. With all lanes held by the PHY model's old
park mechanism a run still took 0.31 s per microsecond, because the clock
generators kept toggling behind the pins. With the generators stopped it
took 0.04 s per microsecond with no lane running and 0.15 s with one lane
at rate 0, against 0.44 s with all eight lanes at both rates. Stopping the
idle clocks, and leaving unused lanes out of the set-up, pays for the
33,000-word phase of run_limits (about 30 us of simulated time), the twenty
resets of section 5.1 and the full snapshot of lane 6 in the workload runs.
Before, the ten runs took 69 us of simulated time.

The sign-off bench and coverage checks of the top passed on commit 486beeb
(run folder h_top_bench/signoff), with 99.8% of lines (846 of 848) and 99.1%
of branches (347 of 350) covered.

The lane rows were measured again with the lane bench of commit 3f8e508 on
the same RTL (build folder h_lane_bench), each the median of three runs made
back to back with the lane bench of commit 869b430 at a load average of
about 10. The nine lane runs took 2.21 s together, against 2.05 s for the
older bench. The exact checks of sections 4.2 and 4.3 add 0.08 s to rx_reset
and 0.04 s to axi_reset, and 3 us and 1 us of simulated time. The sign-off
bench and coverage checks of the lane passed on that commit (run folder
h_lane_bench/signoff), with 99.3% of lines and 99.4% of branches covered.

The trigger latency was four word clocks in every run, against a limit of
five.

8. Mutants
==========

8.1 Lane draw
-------------

The lane's mutant draw was run with ``--only mutants`` on the RTL of commit
bf6785a. With the bench of commit 973704c it caught 26 of 30 general and 15
of 20 control mutants, and with that of commit a84daba it catches 28 of 30
and 15 of 20, against bars of 85% and 70%. The bench of commit 3f8e508,
with the exact reset checks of sections 4.2 and 4.3, catches the same 28 and
15, with the same survivors (run folder h_lane_bench/signoff). The survivors
of the first run and the tests written for them are listed in the following
table.

======== ======================================= ========================= ==========
Mutant   Change                                  Test                      Result
======== ======================================= ========================= ==========
2        snapshot decode, ``request_address      commands, snapshot words  caught
         [2:1] != 2'b11`` stuck at 0             while CMD_BUSY
8        test_mode stuck at 0 at the rxclk_h     commands, rate switches   caught
         test clock mux                          on scan_clk with clocks
                                                 parked high
17       rate reset delay chain, stage 13        none                      survives
         stuck at 0
25, 105  ``~rx_reset_n`` stuck at 0 in the set   rx_reset, RX_RESET edges  survive
         term of rx_waiting                      (section 4.1)
96       FIFO read side, write_flag_seen_n       rx_reset, core_reset      survives
         stuck at 1                              sweeps
98, 102  restart of segment 2 of COUNT[4] and    rx_reset, statistics      survive
         SUM[9], stuck and inverted              past 2^16
106      WORDS segment 1, bit 2 stuck at 0       none                      survives
======== ======================================= ========================= ==========

The remaining survivors have the following causes.

- 98, 102 and 106 lie in counter bits that no short run reaches. Segment 2
  holds bits 32 and up, which COUNT reaches after 2^32 samples of one class
  and SUM after about 68 million. Bit 18 of WORDS needs 2^18 locked words
  (237 us at 53.125 GBd, about 6 s of CPU time in the lane bench). The
  same holds for mutant 29 of the draw on the RTL before commit bf6785a, the
  carry of segment 1 of SQUARES[8]. Run against that draw's netlist, the
  rx_reset run, which takes every SQUARES past 2^16, still passes. The
  carry therefore shows only at bit 32, which SQUARES[8] reaches after
  about 1.1 million samples of the class.
- 25 and 105 answer exactly as the RTL does in the rx_reset run, and also in
  trial runs with rx_rst_n pulses of 0.5 to 14.5 ns and with axi_rst_n
  asserted inside rx_rst_n. No stimulus was found in which the term changes
  RX_RESET or the answer to a CTRL write at the ports.
- 96 passes every reset of one side alone at its minimum length in the
  rx_reset and core_reset sweeps, and in a trial run of core_rst_n started
  at 24 phases through rate switches. A reset of legal length leaves the
  other side time to enter reset, and no legal stimulus was found that
  shows the exchange.
- 17 lies in the chain that forces the rate mux select during rx_rst_n. In
  RTL the applied rate also returns to 0 within a reset of minimum length,
  so the select reaches rxclk_f either way. The chain matters from an
  unknown start, which the reset check of the netlist simulation covers
  (section 11).

8.2 Top draw
------------

The top's draw covers the lane RTL as well, because the eight lanes are
simulated as RTL under the top, and the top bench sees them only through
the AXI port. The results of ``--only mutants`` are given in the following
table. The first run drew its mutants from the RTL before commit bf6785a,
so some of its numbers name other mutants. The second run used the RTL of
commit bf6785a and the bench of commit 7080020.

============================= ============== ============== ================
Bench                         General draw   Control draw   Run folder
============================= ============== ============== ================
commit b69d790                18 of 30 (60%) 14 of 20 (70%) lead_top_mutants
commit 7080020                24 of 30 (80%) 16 of 20 (80%) vtop_mutants
commit 513239b (see below)    25 of 30 (83%) 16 of 20 (80%)
commit b95e603                26 of 30 (87%) 16 of 20 (80%) h_top_bench/
                                                            signoff_mut
commit 486beeb                26 of 30 (87%) 17 of 20 (85%) h_top_bench/
                                                            signoff_mut2
============================= ============== ============== ================

The bars are 85% of the general draw and 70% of the control draw. The last
two rows used the RTL of commit bf6785a, and both draws meet their bars
since commit b95e603, whose run_limits takes one bin of every slot past
2^15 hits (mutant 9). Commit 486beeb adds a full snapshot of lane 6 in the
workload runs (mutant 109). Run record mutants_03 gives both runs. The row
of commit 513239b was not a full run.
Commit 513239b gives the lanes that a run does not bin nine codes per
level, after mutant 4 (a code bit of lane 7's SUM logic) had survived the
second run because each class then saw one code only. On the simulator
build of the second run's draw, its bench catches mutant 4 and every one of
the 40 mutants that the second run caught, each with the run that caught
it there.

The survivors of the earlier runs and the tests written for them are listed
in the following table, by their numbers in the current draw.

====== =================================== ======================== ===========
Mutant Change                              Test                     Result
====== =================================== ======================== ===========
1      ``test_mode`` of lane 3's rate      refusals, rx_rst_n in    caught
       reset chain stuck at 0              capture mode
3      CTRL clear of lane 3 on rx_rst_n    rx_reset, CTRL during    caught
                                           and after rx_rst_n
4      lane 7 SUM pair logic, code bit 3   run_limits, nine codes   caught
                                           per level
6      increment carry into bit 22,        none                     survives
       slot 4
7      reset value of lane 6's seed tag    rx_reset, first lock     caught
                                           after rx_rst_n
8      lane 2 FIFO, read side wait term    rx_reset, core_reset     survives
9      readout carry-save row, carry into  run_limits, 33,000 hits  caught
       bit 16 from slots 0, 1 and 2        in one bin of every slot
11     lane 2 FIFO, bit 0 of the write     rate, five losses of     caught
       pointer synchronizer                lock at rate 1
13     lane 4 COUNT[4], restart of its     run_limits, every class  caught
       second segment                      past 4,096
16     lane select, bit 12 of the lane 6   select, axi_reset,       caught
       and 7 pair                          run_limits
20     lane 1 FIFO read side, rx_rst_n     rx_reset, a run after    caught
       term                                each rx_rst_n
23     lane 3 trigger threshold, bit 2     rate, rx_reset,          caught
                                           TRIG_LEVEL 4 to 7
30     lane 0 rate reset chain, stage 8    none                     survives
       stuck at 1
31     lane 6 decode of EYE2_ERR HI        axi_reset, full          survives
                                           snapshot of lane 6
33     lane 4 PRBS31Q next state, bit 39   rate, axi_reset, PRBS31Q caught
                                           on every lane
95     lane 4 command busy flag, reset     rx_reset, CMD_BUSY after survives
                                           rx_rst_n
97     lane 0 FIFO read flag synchronizer  rx_reset, a run of lane  caught
                                           0 after its reset
98     lane 0 PATTERN load                 rate, rx_reset, PRBS31Q  caught
                                           loads
99     lane 1 lock word count, reset value none                     survives
103    lane 2 FIFO write side, core_rst_n  core_reset, runs of lane caught
       term                                2 after core_rst_n
104    SQUARES[1] of lane 2, bit 28        none                     survives
109    SUM[7] of lane 6, bit 18 inverted   workload, full snapshot  caught
                                           of lane 6
====== =================================== ======================== ===========

The survivors have the following causes.

- 6 needs a count that no run within the time reaches. The carry into bit
  22 of a copy needs bits 21:0 all ones, 2^22 - 1 hits in one bin of one
  slot. A bin takes at most one hit per slot and word, so this takes
  4.2 million words of one lane, 3.8 ms at 53.125 GBd. At the 0.15 s of CPU
  time per microsecond of one lane at rate 0 that is about 570 s, against
  the 40 s that sign-off allows all ten runs.
- 31 only moves the decode of word 0x13 to word 0x11, so that 0x11 reads
  EYE1_ERR HI OR EYE2_ERR HI and 0x13 reads SUM[2] HI, with no error in
  either case. All three values stay 0 below 2^32 errors or a code sum of
  2^32.
- 104 lies in the upper bits of a statistics segment. Bit 28 of SQUARES[1]
  needs at least 67,600 samples of code 63 in class 1. A class takes one
  sample in 16 of a PRBS, so this needs at least 135,000 words of one lane
  (122 us), about 18 s of CPU time.
- 8 and 30 change the order of the FIFO's reset release and the time at
  which the rate mux select is forced during rx_rst_n. Both resets reach
  both sides of the FIFO at once, and at the minimum lengths the other side
  is already in reset when the wait term would act. An early forced select
  still leaves the mux glitch-free in RTL, and the applied rate returns to
  0 within a reset of minimum length either way.
- 95 leaves the receive side's command busy flag set through rx_rst_n, but
  with no command request seen the flag clears one word clock after the
  release. It can only delay a command written in that word clock, and
  the word at which a command acts is left open by the crossing.
- 99 was taken here for a change of the count's reset value that no input
  reaches. That reason is wrong: the mutant changes the count in LOCKED, and
  a burst of two or three bad words reaches it. Release 1.0's bench sends
  no such burst, so 99 survives that bench. Release 1.1's bench catches it
  (section 8.3).

8.3 Release 1.1 draw
--------------------

The mutant check draws from the RTL of release 1.1 and runs the patched
bench with the twelve runs above. Its results are given in the following
table. The second check added the short bursts of bad words to the rate run
(see below), and the draw was the same in both.

================================= ============================= ===========================
Bench                             General draw (bar 85%)        Control draw (bar 70%)
================================= ============================= ===========================
first-cycle check settled         26 of 30 (86.7%), 4 proved    17 of 20 (85%)
                                  equivalent
with bursts of bad words in rate  26 of 30 (86.7%), 4 proved    18 of 20 (90%)
                                  equivalent
================================= ============================= ===========================

The general draw holds release 1.0's 26 of 30. No survivor lies in
``hist_ctrl`` or ``top_regs``. The draw holds four mutants in those modules,
none of them on a line that the change of release 1.1 touches. Mutants 14
(the clear row increment) and 102 (the CLEARING flag after a CLEAR) of
``hist_ctrl`` and mutant 96 (the HIST_LANE write) of ``top_regs`` are
caught, and mutant 17 (``core_pending`` in ``top_regs``) was proved
equivalent.

Mutant 99 survived the first check. It forces bit 1 of the lock word count
of lane 1 to 1 in LOCKED, so that the count goes to 2 after a good word and
to 3 after a bad one. The checker then leaves LOCKED after two bad words in
a row instead of four (section 6.2 of the specification). No run sent fewer
than four bad words in a row, because the PHY's own errors touch at most six
symbols of a word. The rate run now sends two and then three bad words in a
row on lane 1, each burst followed by nine clean words, and the snapshot of
lane 1 at the end of the run checks RELOCKS, the counts and the statistics
against the model. It catches mutant 99 with RELOCKS 2 against 0, and a lost
trigger.

The survivors and their causes are given in the following table.

====== ======= ============================ ==================================================
Mutant Draw    Change                       Cause
====== ======= ============================ ==================================================
6      general carry into bit 22 of the     needs 2^22 - 1 hits in one bin of one slot before
               increment of slot 4          the next hit, so at least 4.2 million words of one
                                            lane (3.8 ms at 53.125 GBd), about 650 s of CPU
                                            time
8      general set term of the read side's  the read side then runs as soon as its own reset
               wait flag in lane 2's FIFO   is released and the write side's flag is seen low.
               stuck at 0                   Every reset that flushes the FIFO reaches both
                                            sides, and within its minimum length the read side
                                            sees the write side's flag rise while it is still
                                            in reset, so both versions release alike
30     general stage 8 of lane 0's rate     the select is forced to rxclk_f after 7 rxclk_f
               reset chain stuck at 1       edges in rx_rst_n instead of 16. The
                                            receive side is in reset throughout, the mux gives
                                            whole cycles either way in RTL, and the applied
                                            rate is 0 at the release in both
31     general decode of lane 6's word 0x13 0x11 then reads EYE1_ERR HI OR EYE2_ERR HI, and
               moved to 0x11                0x13 reads SUM[2] HI. All three are 0 until an eye
                                            count passes 2^32 (89 million words) or a code sum
                                            passes 2^32 (68 million samples)
95     control reset of lane 4's command    the flag clears at the first word clock after the
               busy flag lost               release, because the command count is reset and
                                            the seen request comes from a two-flop
                                            synchronizer that is reset with the receive side.
                                            That request can rise at the second word clock at
                                            the earliest, so every command starts at the same
                                            edge with or without the mutant
104    control bit 28 of SQUARES[1] of lane needs 67,634 samples of code 63 in class 1, which
               2 stuck at 0                 takes one sample in 16 of a PRBS, so at least
                                            135,000 words of lane 2 (122 us), about 20 s of
                                            CPU time. With the present 35 s this breaks the 40
                                            s that the sign-off bench allows all runs
====== ======= ============================ ==================================================

Mutants 6, 31 and 104 can be reached by legal stimulus, but only by runs far
longer than the bench allows. Mutants 8, 30 and 95 change nothing at the
ports under any stimulus that keeps every reset at its minimum length with
the word clocks running.


8.4 Release 1.3 draw
--------------------

The mutant checks draw from release 1.3's RTL and run release 1.3's benches
on the patched copy of the sources. The lane's draw is a new one, since its
RTL changed; the top's holds release 1.1's mutants, caught and surviving
alike (section 8.3): 26 of 30 (86.7%, 4 proved equivalent) and 18 of 20
(90%). Two lane mutants fell in ``trigger.sv`` (17 and 90, both on the
trigger flop's reset value) and both were caught by the workload run. No
survivor at either level lies on a line that release 1.3 changes.

The lane's results are given in the following table. The second check
added the reading of every snapshot word before the workload run's first
command (mutant 102, below), and the draw was the same in both.

================================= ============================= ===========================
Bench                             General draw (bar 85%)        Control draw (bar 70%)
================================= ============================= ===========================
release 1.3's bench as written    28 of 30 (93.3%), 1 proved    15 of 20 (75%), 1 proved
                                  equivalent                    equivalent
with the snapshot words read      28 of 30 (93.3%), 1 proved    16 of 20 (80%), 1 proved
before the first command          equivalent                    equivalent
================================= ============================= ===========================

The lane's survivors of the first check and their causes are given in the
following table.

====== ======= ============================ ==================================================
Mutant Draw    Change                       Cause
====== ======= ============================ ==================================================
16     general stage 13 of the rate reset   the select then follows the applied rate alone,
               chain stuck at 0             which the reset clears at the ninth word clock
                                            edge, so the mux is on rxclk_f well inside the 40
                                            ns minimum and every word clock flop holds its
                                            reset value at the release. The chain matters
                                            only from an all-X start, which the four-state
                                            reset check covers
25,    general the receive reset term of    in the functional modes the receive side's reset
105    control the register file's wait     flag rises at the first word clock edge of
               flag stuck at 0              rx_rst_n and pulls the seen flag low at once, so
                                            the wait flag never decides. It decides only when
                                            test mode holds the receive side's synchronizer
                                            inactive during rx_rst_n; the specification gives
                                            no test-mode entry sequence, so no run takes it
96     control the write side's seen flag   the read side's own wait flag covers the time
               in the FIFO's read run       until the write flag is seen, and the write
               stuck at 1                   pointer is cleared at that edge. The only effect
                                            is the first sample two core_clk edges earlier
                                            for one release phase within 29 ps of an edge,
                                            with the same data; the specification gives no
                                            FIFO latency
98     control COUNT[4]'s upper segment     needs COUNT[4] to reach 2^24, about 33.6 million
               restart stuck at 1           words (30 ms at 53.125 GBd), some 2,000 s of CPU
                                            time
102    control SUM[9]'s upper segment       reachable in a short run: from a random power-up
               restart inverted             state the segment keeps its value through the
                                            reset and SUM[9] reads it before the first
                                            SNAPSHOT, where section 3.1 of the specification
                                            gives 0. The workload run now reads every
                                            snapshot word before its first command, and
                                            catches it with SUM[9] nonzero
106    control bit 18 of WORDS stuck at 0   needs 2^18 locked words in one window (237 us at
                                            rate 0), 12 to 30 s of CPU time, over the mutant
                                            run's time limit
====== ======= ============================ ==================================================

8.5 Release 2.0 draw
--------------------

Release 2.0 runs release 1.3's benches unchanged on the patched copy of
its sources. Checks could be added to them by a patch of the release's
own, but none of the tests tried on the survivors below both catches its
mutant and stays inside the specification (run mutants_04), so none was
added. The lane's draw is a new one, since its
RTL changed: 26 of 30 (86.7%, 1 proved equivalent) in the general draw and
15 of 20 (75%, 1 proved equivalent) in the control draw, against bars of
85% and 70%. The top's own RTL is release 1.3's, but its draw takes the
lanes' RTL too, so it is new as well: 24 of 30 (80%) in the general draw,
under the bar of 85%, and 16 of 20 (80%) in the control draw. The top's
general draw therefore stays open in ``signoff/pending``, with the causes
of its six survivors. The lane's survivors and their causes are given in the
following table. Mutants 16 and 96 were tried with the top's stimulus of
run mutants_04, and the others keep the causes that release 1.3's draw
gave them.

====== ======= ============================== ================================================
Mutant Draw    Change                         Cause
====== ======= ============================== ================================================
5, 106 general the enable of a lowest-segment the gate then passes every edge, as release 1.3's
       control clock gate stuck at 1 (COUNT   free clock did, and the segment loads the value
               of class 12; SUM of class 10)  that it holds in every word without an
                                              increment. The function is unchanged and only
                                              power shows the fault (specification section
                                              12.3)
30,    general the carry of SQUARES' middle   needs a carry into the upper segment of SQUARES,
105    control segment stuck at 0 (classes 8  about 2^32 words at the largest codes. The
               and 13)                        release proofs cover the gating of this carry,
                                              not the carry itself
103    control the reset term of COUNT[4]'s   needs COUNT[4] to reach 2^24, as mutant 98 of
               upper segment restart stuck    release 1.3
               at 0, so that it restarts
               in every word
16     general stage 13 of the rate reset     with both clocks running the rate clears after
               chain stuck at 0               eight word clocks anyway. A switch stalled by
                                              stopping rxclk_h and then rx_rst_n catches it,
                                              but stops a word clock during a reset, which
                                              the specification excludes (run mutants_04)
25,    general the receive reset term of the  as in release 1.3: decides only when test mode
109    control register file's wait flag      holds the receive side's synchronizer inactive
               stuck at 0                     during rx_rst_n, which specification section
                                              3.1 now defines as outside the function
96     control the write side's seen flag     lets the read side start while the write side
               in the FIFO's read run stuck   is held, whose pointer is then 0 already.
               at 1                           core_rst_n with the word clock stopped fails
                                              with and without the mutant alike (run
                                              mutants_04)
====== ======= ============================== ================================================

Two of the survivors, 5 and 106, belong to release 2.0's change, and no
functional test can catch them. The others lie on lines that release 1.3
has too.

The top's survivors of the general draw are given in the following table
(run signoff_clean_06), each with the test tried on it (run mutants_04).
None lies on a line that release 2.0 changed.

====== ======================== ============================== ================================
Mutant Change                   Cause                          Test tried
====== ======================== ============================== ================================
6      lane 2's SUM, upper      needs a carry into SUM's upper none: far more words than a
       segment bit 5 stuck at 0 segment                        top run has
7      slot 4's count bit 21    needs a bin count past 2^21    none, as mutant 6
       stuck at 0 in the nibble
       carry
34     slot 5's high-half       the flag counts only behind    lane 5 alone with one code per
       selection bit 3 stuck at nibbles 0 to 5 all ones, so a  level, and the hazards run:
       1 in nibble 6's flag     bin of bank 3 must reach       both pass with the mutant
                                0x00FFFFFF hits
9      lane 2's FIFO read-side  with the clocks running the    rx_rst_n with lane 2's word
       wait flag: reset term    write side's flag rises in     clocks stopped: caught, but
       stuck at 0               every reset of legal length,   outside the specification, so
                                so the term never acts         not added
30     lane 0's rate reset      the select is forced after     a switch stalled by stopping
       chain, stage 8 stuck at  about seven rxclk_f edges, but rxclk_h, then rx_rst_n with
       1                        both versions are back on      STATUS reads: passes with the
                                rxclk_f with the rate cleared  mutant
                                long before a reset ends
31     lane 6's address 0x13    0x13 then reads SUM[2] bits    lane 6 with word errors, a
       (EYE2_ERR, high word)    41:32 and 0x11 EYE2_ERR's high snapshot and reads of 0x11 and
       decoded as 0x11          word; all are 0 until a count  0x13 compared with the model:
                                passes 2^32. The workload and  passes with the mutant
                                axi_reset runs read lane 6's
                                0x13 already
====== ======================== ============================== ================================

The top's general draw therefore stays at 24 of 30 (80%), its best figure,
and stands in ``signoff/pending``. Release 2.0's top is not signed off.

9. Not covered
==============

The following are not checked by the benches.

- SAT flags and HIST_HIGH other than 0. A copy reaches 0xFFFFFFFF only after
  2^32 hits, which no legal stimulus reaches in a short run, and the bench
  does not preload the macros. The flags and HIST_HIGH are checked to stay 0.
- Scan shift and scan_out. No run shifts a chain. Capture mode is checked
  only through the register bus and the rate switch, so the core_clk test
  clock mux is not seen by the lane bench.
- Runs longer than 2^32 words and counter widths beyond 32 bits. COUNT
  stays below 2^16 in every lane run, and WORDS below 2^18. In the top's
  run_limits a slot copy reaches about 33,000 hits, so no copy passes 2^16.
- Pulse widths at the glitch-free mux output, which only the netlist
  simulation of twenty switches per lane sees. The benches check the word
  clock through the trigger pulse width.
- The exact word of a SNAPSHOT or CLEAR, and of the first lock after a rate
  switch or a pattern change, which the crossings leave open. Relations and
  bounds are checked instead. The first lock after rx_rst_n is checked
  exactly in the lane and top rx_reset runs (sections 4.2 and 5).
- Three outcomes around a reset that release 1.0's top bench accepts
  either of two for: HIST_STATUS read in the first cycle after core_rst_n
  (CORE_RESET 1 or 0), a CTRL write in the
  first cycle after rx_rst_n (RX_RESET crosses from the word clock), and a
  rate switch that axi_rst_n meets (the load may have crossed already).
  The first is a weak check. Section 7.6 of the specification now states
  when the core serves an access after core_rst_n, and release 1.1's run
  start_clear_resets checks the HIST_STATUS read exactly at releases 0.2,
  0.6 and 1.1 ns after an axi_clk edge (section 5.2). The core_reset run's
  release is not tied to an axi_clk edge, and its check was left as it is
  in both releases.

10. Running the benches
=======================

``scripts/run_benches.sh`` builds both benches in ``build/tb_lane`` and
``build/tb_top`` with the options that sign-off uses, runs every entry from
the repository root with ``+period_ns=0.8889`` last, and prints one line per
run and a closing line ``N passed, N failed``. It exits non-zero on any
failure. ``scripts/run_benches.sh lane`` or ``top`` runs one bench. The kit's
cell models come from the platform's Verilog folder, and the SRAM model from
``sim/fakeregfile_128x64.sv``.

11. Netlist simulation
======================

11.1 Checks
-----------

Four checks run on the netlists after the sign-off command, each as a make
target, with the benches in ``tests/netsim`` and the kit's cell models
without delays. They are listed in the following table. ``make netsim`` runs
them all, with their failing cases, and fails where a netlist is missing.

=============== =========================== ====================================================
Check           Netlists                    Pass condition
=============== =========================== ====================================================
scan shift      lane placed and routed, top every chain traced in the netlist returns 192 bits
                placed and routed with the  (walking one, complement, random) after exactly its
                routed lanes                length, with its own polarity
reset           lane RTL, synthesized,      from all X, with the resets at their minimum
                placed and routed, top RTL, lengths, no control output and no word clock is
                placed and routed           unknown after the release, and each lane's mux
                                            enables are on for rxclk_f and off for rxclk_h
rate switches   lane placed and routed      twenty applied RATE switches under traffic, with
                                            second writes, reversals and axi_rst_n in each
                                            axi_clk cycle of a switch, no phase at the mux's OR
                                            cell under 451.75 ps, a SNAPSHOT matching the model
                                            after every relock
trigger latency lane placed and routed      every trigger of the rule at most five word clocks
                                            after the word reaches the pins, at both rates
=============== =========================== ====================================================

The scan chains are traced by ``scripts/scan_chains``, which also fails on a
scan flop that is on no chain. From release 1.2 on, the spare flops
(``spare_g*``) must be on no chain, and the trace fails on one that is
(``make spare-scan-case``). The rate and latency benches reuse the lane
bench's model, PHY stimulus and register procedures, and start every flop at
a random 0 or 1, because from all X the lane netlist's word clock did not
leave X before run netsim_reset_02 (section 11.2). Each check has a failing case in
``tests/cases/netsim``, and the target ``netsim-<check>-case`` passes only
when the check fails on it.

The rate switches also run on the routed top netlist with the eight routed
lane netlists (``make netsim-rate-top``, a sign-off step), while the lane
run stays the quick check. Each lane has its own clock pair, traffic and
switch schedule, so loads and switches of several lanes are in progress at
once, and its registers are read through the AXI port. Every lane must make
twenty applied switches with second writes and reversals, and its error
counts must match the model after every relock. axi_rst_n stays released,
because it is shared by the lanes. The phases at each lane's OR cell are held
to half of that lane's own rxclk_f period, which the PHY model's offsets put
between 451.718 ps and 451.782 ps. In run netsim_rate_02 every lane passed
with its shortest phase equal to its source's, in about one minute, and
``netsim-rate-top-case`` failed on rising-edge mux enables and on a SYM_ERR
read one too high. ``RATE_TOP_NETLIST`` and ``RATE_LANE_NETLIST`` name other
netlists than the current flow's.

11.2 Results
------------

The first results are given in the following table (runs netsim_scan_01,
netsim_reset_01 and netsim_rate_01). The routed lane is the flow's final
netlist, and the top netlist is the one after global placement, since the top
has no routed netlist yet.

=============================== ========== =======================================
Target                          Result     Figures
=============================== ========== =======================================
netsim-scan-lane-placed         pass       8 chains of 931 or 932 flops
netsim-scan-lane-final          pass       the same
netsim-scan-top-placed          pass       8 chains of 7,835 to 7,844 flops,
                                           8 lockup latches each
netsim-scan-top-final           FAIL       no routed top netlist
netsim-reset-lane-rtl           pass       446 word clock edges
netsim-reset-lane-synth         pass       3,372 checks (netsim_reset_02)
netsim-reset-lane-placed        pass       the same, on a placement of the fix
netsim-reset-lane-final         FAIL       routed lane older than the fix
netsim-reset-top-rtl            pass
netsim-reset-top-placed         FAIL       the same in all eight lanes, AXI
                                           outputs known
netsim-reset-top-final          FAIL       no routed top netlist
netsim-rate-lane-placed         pass       20 switches in 24 tries, 26 snapshots,
                                           shortest phase 451.754 ps
netsim-rate-lane-final          pass       the same
netsim-latency-lane-placed      pass       4 word clocks, 120 triggers
netsim-latency-lane-final       pass       the same
=============================== ========== =======================================

In run netsim_reset_01 the reset check failed on every netlist because the
select of the rate mux was a flop on the word clock, forced only after eight
word clock edges in rx_rst_n, while the word clock itself needs a known
select. The kit's flop tables give X on an edge from 0 to X, so the netlist
never left X, while RTL flops load on such an edge. The select is now forced
to rxclk_f by a chain of flops on rxclk_f during rx_rst_n (specification
section 6.7), and the synthesized and placed lanes pass (run
netsim_reset_02). The routed lane and the top netlists wait for the layout
to be run again on the new RTL.

11.3 Not covered
----------------

The cells have no delays, so shift timing, lockup latch timing and pulses
narrowed by cell delays are left to sign-off's timing. The checks cover
lane 4's clocks in the rate bench, not the other lanes or the lane inside
the top netlist, and no capture cycle or fault coverage of the scan chains.

12. Release 3.0's bench
=======================

Release 3.0's bench is release 2.0's, with the clock periods of the speed
grade and what follows from them (*Redshank-ED Design Specification*,
section 13), and with the reset figures that the synchronizing flops of
release 3.0 move (section 13.11). The change is ``eco/release_3_0_bench.patch``, applied after
release 2.0's patch to the copy of the sources that release 3.0's make
builds, so that the bench and netlist-simulation files of releases 1.0 to
2.0 stay as they are. No check is removed or loosened, and a check accepts
two outcomes only where section 13.11 allows both. Each bench keeps its
twelve runs and their names. The changes are given in the following table.

============================== ============================= ==================================================
File                           Release 2.0 to 3.0            Reason
============================== ============================= ==================================================
``tb/redshank_tb_pkg.sv``      rxclk_f 0.9035 to 0.8533 ns,  the grade's word clocks
                               rxclk_h 1.8070 to 1.7066 ns
``tb/lane_tb.sv``,             core_clk 0.8889 to 0.8333 ns  the core clock when no ``+period_ns`` is given
``tb/top_tb.sv``,
``tests/netsim/lane_rate_tb``,
``tests/netsim/top_rate_tb``
``tests/netsim/*_reset_tb``    the three periods             the grade's clocks
``tb/phy_lane.sv``             start phases within 0.850 and each lane's random start phase within one period
                               1.700 ns
``tb/lane_tb.sv``              sweep steps of one and half   a step of one rxclk_f period over a rate switch,
                               an rxclk_f period, release    half a period over a FIFO transfer, and releases
                               phases 0.19 to 0.76 ns        spread over the period at the same ratio
``tb/top_tb.sv``               core_rst_n behind a read at   the sweep must end before the answer due twelve
                               2.906 to 9.937 ns, release    core periods after the address; the release and
                               offsets 1.5 and 0.46 ns       reset points keep their place in the cycle
``tests/netsim/lane_rate_tb``  shortest phase 426.65 ps      half the grade's rxclk_f period
``tests/netsim/top_rate_tb``   gap threshold 1.133 ns        above the longest source phase, at the same ratio
``tb/redshank_tb_pkg.sv``      synchronizer window of 40 ps  a reset change this close to an edge may be taken
                               either side of an edge        at that edge or at the next (*Redshank-ED Design
                                                             Specification*, section 13.11). 40 ps is the kit
                                                             flop's setup time at SS (section 13.8), also
                                                             taken for the hold side, which is not given
``tb/lane_tb.sv``              RX_RESET reads 1 from the     RX_RESET rises at the second axi_clk edge, and
                               second axi_clk edge after     CTRL and CMD writes are refused only while it
                               rx_rst_n, not at once, probed reads 1 (*Redshank-ED Design Specification*,
                               by a STATUS read or CTRL      section 13.11). An earlier write gets OKAY and the
                               write taken at the edge       reset undoes it, so CTRL is also read back as 0
                               before the assertion and at   during the reset
                               the first and second after it
``tb/lane_tb.sv``              RX_RESET low no earlier than  RX_RESET falls two axi_clk edges later than in
                               the fourth axi_clk edge after release 2.0 (*Redshank-ED Design Specification*,
                               the receive flag falls, not   section 13.11)
                               the second
``tb/lane_tb.sv``,             ``smp_valid`` low from the    ``smp_valid`` is the FIFO's valid register, so the
``tb/redshank_tb_pkg.sv``      first core_clk edge after     sample bus may show the last word from before the
                               either reset, not four or     flush until that edge (*Redshank-ED Design
                               twelve edges later. A word    Specification*, section 13.11). Release 2.0's
                               sampled before that edge must margins were wider than either release's figure
                               be the one due before the
                               flush
``tb/top_tb.sv``               core_rst_n behind a window    the AXI side reads the core's reset through two
                               read or a START with CLEAR:   synchronizing flops, so an access that it meets in
                               SLVERR with data 0 up to two  the last two periods ends as the core side
                               axi_clk periods before the    answered it (*Redshank-ED Design Specification*,
                               response edge, then that or   section 13.11). The window reads of the last steps
                               OKAY with the core's answer,  and the START with CLEAR met after edges 0 to 2 of
                               and OKAY after the edge, not  its clear now end with OKAY
                               SLVERR wherever it came first
``tb/lane_tb.sv``              run ``rx_reset`` goes on with a snapshot register read returns the
                               a SNAPSHOT of a lane whose    last SNAPSHOT's value or 0 (interface section 9),
                               every class has samples, and  whenever rx_rst_n meets it. The copies keep their
                               rx_rst_n asserted at 56       values through the reset, and the register file
                               points from four axi_clk      masks them from RX_RESET's rise (*Redshank-ED
                               periods before the edge that  Design Specification*, section 13.11). The class
                               takes a snapshot read to two  read is the one whose samples are still on their
                               after it, with the phase      way to the statistics, whose increment a reset
                               moved each time; the read     would otherwise show
                               must give OKAY with the
                               recorded value or with 0,
                               and 0 in and after the reset
``tb/lane_tb.sv``              run ``axi_reset`` goes on     after rx_rst_n the snapshot registers read 0
                               with 34 SNAPSHOT writes made  until the receive side has taken a SNAPSHOT
                               after an rx_rst_n pulse and   (interface sections 6 and 9). A write that
                               relock, each cut by axi_rst_n axi_rst_n cuts is performed or not, so five
                               at a point from the write's   registers must all read 0 or all read a new
                               handshake edge to one cycle   SNAPSHOT at one word boundary after the relock,
                               past its response, most in    never the SNAPSHOT from before the receive reset.
                               the cycle in which the lane's A write whose response was raised must have
                               request stage holds it        been performed
============================== ============================= ==================================================

The reset lengths stay at 40 ns and 24 ns, the minimums of section 3, which
cover both releases' lane rates. The scan shift bench runs on scan_clk
alone and is unchanged. The rate switches are also simulated once with
release 2.0's own benches at release 2.0's clocks on release 3.0's routed
netlists (``make grade-netsim-rate-top-2-0``), against 451.75 ps.

Release 3.0's RTL is release 2.0's with the reset mend of section 13.11 of
the specification. Its mutant draws at the grade's clocks catch 26 of 30
and 14 of 20 in the lane, and 24 of 30 and 16 of 20 at the top (run
grade_resets_03). The lane's survivors are release 2.0's 5, 16, 25, 30,
96, 103, 105, 106 and 109 (section 8.5), and 110, which inverts the
restart term of segment 2 of a class's SUM and differs only once that sum
passes 2^28, as survivor 103 does. The top's general survivors are release
2.0's 6, 7, 9, 30 and 34, and 5, which holds bit 33 of a lane's class SUM
at 0 and shows only after more than 2^33 of that class's code values. No
survivor can be caught within a bench run, so none called for a new test.
Every lane and top run passes on the RTL at the grade's clocks in
Verilator, as sign-off runs them (run grade_resets_03), and the netlist
simulations of section 11 pass on release 3.0's routed netlists: every
chain shifted, outputs known after reset from all-X, a trigger latency of 4
word clocks, and 20 rate switches in each of the eight lanes with no mux
pulse shorter than the lane's own half period, at the grade's clocks and
again at release 2.0's with its own benches. The lane's ``axi_reset`` run
fails in the simulator of ``tools/`` with 11 mismatches "register bus
answer outside its cycle": the bus monitor reads the expected answer edge
50 ps after a clock edge, in the same time step in which the reset test
clears it. The run passes in Verilator, and the monitor was not changed.
