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
STATUS shows the lane locked.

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
               assertion and after the release (section 4.1)
core_reset     core_rst_n alone, start swept over 120 steps of 0.1 ns after a
               word (FIFO transfer), smp_valid low during the reset, order and
               flush of the sample bus, counters unchanged
axi_reset      axi_rst_n alone at each rate with errors and triggers going on
               (O3), CTRL reads 0, lock and applied rate kept, start swept over
               36 steps of 0.9 ns through a switch (L1)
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

5. Top bench runs
=================

The top bench runs are listed in the following table. Every run streams all
eight lanes, and all eight triggers are checked.

============== ================================================================
Run            Coverage
============== ================================================================
workload       lanes 6 and 7 at rate 1, PHY errors on every lane, a run of
               1,200 words of lane 3, snapshots of all lanes, figures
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
               START and CLEAR while running and while clearing, STOP
core_reset     core_rst_n during a run: refusals, CORE_RESET, contents kept,
               lane counts unchanged, access in the first cycle after; then a
               window read cut by core_rst_n 3.1 to 10.6 ns after its address
               (case 3)
axi_reset      axi_rst_n alone during a run of lane 6 with lanes at both rates
               (O3), CTRL reads 0, lock and rate kept, then swept over a
               switch of lane 4 (L1)
rx_reset       rx_rst_n of lanes 0 and 5 alone, the neighbours keep counting,
               CTRL write in the first cycle after the release
rate           three RATE switches on lanes 1 and 6 under traffic, with a
               repeated write, counts after each relock
run_limits     a run of length 0, a run of 2^32 - 1 words stopped by STOP, STOP
               with no run, SAT flags, clear (L4)
random_start   the workload after a random start state (seed 5)
============== ================================================================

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
commit bf6785a. The nineteen runs took 40.1 s of CPU time together, 0.1 s
over the 40 s planned for both benches. The lane bench took 2.4 s and the
top bench 37.7 s, each within the 40 s that sign-off allows a bench. CPU
times vary by about 15% with the load of the machine, which had a load
average of about 5 during this measurement. The previous measurement gave
32.6 s for the top bench.

======================== ====== ======== =========================================
Run                      Result CPU (s)  Figures
======================== ====== ======== =========================================
lane workload            pass   0.17     lane_symbols_per_word 48,
                                         lane_samples_per_word 8
lane pattern             pass   0.09
lane rate                pass   0.37
lane rx_reset            pass   0.63
lane core_reset          pass   0.44
lane axi_reset           pass   0.27
lane all_resets          pass   0.17
lane commands            pass   0.15
lane random_start        pass   0.10     lane_symbols_per_word 48,
                                         lane_samples_per_word 8
top workload             pass   3.64     hist_samples_per_word 8,
                                         lane_symbols_per_word 48
top hazards              pass   3.84
top select               pass   4.87
top refusals             pass   3.07
top core_reset           pass   4.87
top axi_reset            pass   4.55
top rx_reset             pass   4.32
top rate                 pass   2.80
top run_limits           pass   2.80
top random_start         pass   2.90
======================== ====== ======== =========================================

The trigger latency was four word clocks in every run, against a limit of
five.

8. Mutants
==========

The lane's mutant draw was run with ``--only mutants`` on the RTL of commit
bf6785a. With the bench of commit 973704c it caught 26 of 30 general and 15
of 20 control mutants, and with that of commit a84daba it catches 28 of 30
and 15 of 20, against bars of 85% and 70%. The survivors of the first run
and the tests written for them are listed in the following table.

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
  stays below 2^16 in every run, and WORDS below 2^18.
- Pulse widths at the glitch-free mux output, which only the netlist
  simulation of twenty switches per lane sees. The benches check the word
  clock through the trigger pulse width.
- The exact word of a SNAPSHOT or CLEAR, and of the first lock after a reset
  or switch, which the crossings leave open. Relations and bounds are
  checked instead.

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
scan flop that is on no chain. The rate and latency benches reuse the lane
bench's model, PHY stimulus and register procedures, and start every flop at
a random 0 or 1, because from all X the lane netlist's word clock did not
leave X before run netsim_reset_02 (section 11.2). Each check has a failing case in
``tests/cases/netsim``, and the target ``netsim-<check>-case`` passes only
when the check fails on it.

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
