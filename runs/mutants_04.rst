.. ============================================================================
.. mutants_04.rst : tests tried on release 2.0's mutant survivors
.. ============================================================================

=============================================================
Run mutants_04: tests tried on release 2.0's mutant survivors
=============================================================

1. Cause
========

Release 2.0's top is SIGNOFF OPEN on its general mutant draw, 24 of 30
(80%) against a bar of 85% (run signoff_clean_06). The draw takes the
lanes' RTL, which release 2.0 changed, so it differs from release 1.3's.
Two more catches would close it. Each of the six survivors was worked from
its cause in the RTL and the specification, and a test was written for
each one that a short run could reach. The lane's survivors 16 (general
draw) and 96 (control draw) were tried with the same stimulus.

The trials ran on the sign-off command's own mutant build of run
signoff_clean_06: its mutated netlist, in which ``+signoff_mutant=N`` turns
mutant N on, with release 1.3's benches and the trial tasks added, and its
plusargs (``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=0.8889``).
The full mutant check was not run again.

2. Results
==========

No survivor was caught by a test that stays inside the specification. The
tests and their outcomes are given in the following table.

====== =========================== =================================== ==============================
Mutant Cause found                 Test tried                          Outcome
====== =========================== =================================== ==============================
31     the compare of item 0x13    lane 6 alone with 8% word errors,   OKAY and 0 at both addresses
       matches 0x11 instead, and   then a snapshot and reads of EYE1   with and without the mutant,
       feeds only the read mux.    and EYE2 high words (0x11, 0x13)    equal to the model: survives.
       The known-address decode    compared with the model             With high words of 3 and 5
       still takes 0x13, so 0x13                                       deposited into the snapshot
       reads SUM[2] bits 41:32                                         registers (not reachable at
       and 0x11 reads EYE2's high                                      the ports) the mutant fails
       word. All are 0 until a                                         2 reads
       count passes 2^32
34     the stuck select feeds      lane 5 alone, 150 words with one    passes with the mutant; the
       nibble 6's flag only, which code per level; and the hazards     hazards run passes with 388
       counts only behind nibbles  run, which hits one bin and both    checks. With slot 5's bank 3
       0 to 5 all ones, so a bin   halves of one row back to back      preloaded to 0x00FFFFFF and
       of slot 5's bank 3 must                                         0x0F000000 by deposit, the
       reach 0x00FFFFFF (16.8                                          mutant fails 1 check
       million hits, about 15 ms
       simulated)
9      the read side's wait term   rx_rst_n on lane 2 in a run, with   caught (HIST_COUNT 0x34 where
       acts only if the write      both word clocks stopped through    0x28 was held, and a histogram
       side's flag has not risen   the reset and started 40 ns after   that matches no 52 words); all
       by the end of the reset.    its release                         twelve runs pass without the
       With the clocks running it                                      mutant, on RTL and netlist. Not
       rises in every reset of                                         added: the stimulus is outside
       legal length (gap 8.13 ns,                                      the specification
       reset 24 ns)
30     the chain forces the mux    a rate switch stalled by stopping   18 STATUS reads the same with
       select after about seven    rxclk_h, then rx_rst_n for 80 ns    and without the mutant:
       rxclk_f edges instead of    with 18 STATUS reads in it          survives. While RX_RESET is
       sixteen. Both versions are                                      set, STATUS hides RATE_APPLIED
       back on rxclk_f, with the                                       and RATE_BUSY
       rate cleared, long before
       a 40 ns reset ends
6, 7   a SUM upper segment, and    none: each needs counts far         survive
       bit 21 of a bin count       beyond a run of the bench
16     lane: the chain never       the stalled switch of mutant 30,    caught (RX_RESET still high
       forces the select. With     on the lane bench                   200 ns after the release). Not
       the clocks running the                                          added: the stimulus is outside
       rate clears after eight                                         the specification
       word clocks anyway
96     lane: the read side         core_rst_n with the word clock      fails with and without the
       starts while the write      stopped                             mutant alike: words left in
       side is held, whose                                             the receive pipeline reach the
       pointer is then already 0                                       sample bus after the reset
====== =========================== =================================== ==============================

The rows of mutants 9, 16 and 96 need a word clock stopped while a reset is
asserted. Specification section 2.2 keeps the word clock running during
rx_rst_n, the minimum reset lengths of section 3.1 are derived with the
clocks running, and the verification plan (section 3) stops word clocks
only between resets and rate switches. Mutant 96's trial shows that the
block's behaviour with a clock stopped through a reset is not what the
model defines. Those tests were therefore not added to the bench, and the
design, the specification and the draw are unchanged.

The test of mutant 9, with its checks and all twelve runs passing on the
RTL and on the mutated netlist with no mutant on, is kept beside this
record as ``mutants_04_candidate.patch``, to apply after
``eco/release_2_0.patch``. It adds 0.54 us to the rx_reset run (8.42 to
8.97 us simulated). The trials of mutants 31, 34, 30, 16 and 96 were
scratch tasks, two of which (31 and 34) deposit values into the netlist,
and are not kept.

Lines from the trial logs:

.. code-block:: text

   mutant 9, rx_reset with the stopped-clock test:
   MISMATCH 8573000 ps: lane 2 HIST_COUNT after rx_rst_n with its word clocks stopped is 0x34, expected 0x28
   MISMATCH 8868000 ps: lane 2 run cut by rx_rst_n with the word clocks stopped: histogram matches no 52
            consecutive words of lane 2 (best differs in 7 bins, 2976 samples read)
   BENCH FAIL 2 mismatches
   mutant 31, high words deposited (not reachable at the ports):
   MISMATCH 1973000 ps: lane 6 reg 0x11 with high words deposited is 0x5, expected 0x3
   MISMATCH 1988000 ps: lane 6 reg 0x13 with high words deposited is 0x0, expected 0x5
   mutant 34, bank 3 of slot 5 preloaded by deposit:
   MISMATCH 5246000 ps: probe 34 with preload: histogram matches no 150 consecutive words of lane 5
   mutant 30, stalled switch:   1034 checks, 0 mismatches   BENCH PASS
   lane mutant 16, stalled switch:
   MISMATCH 28166000 ps: lane 0 TRIAL RX_RESET after a stalled switch, rxclk_h stopped: STATUS 0x08 after 200 ns

3. Figures
==========

The draws stand as in run signoff_clean_06, summed up in the following
table.

=========== ======= ========= ============ ======================================
Level       Draw    Bar       Caught       Survivors
=========== ======= ========= ============ ======================================
top 2.0     general 85%       24 of 30     6, 7, 9, 30, 31, 34
top 2.0     control 70%       16 of 20     95, 96, 98, 109
lane 2.0    general 85%       26 of 30     5, 16, 25, 30
lane 2.0    control 70%       15 of 20     96, 103, 105, 106, 109
=========== ======= ========= ============ ======================================

The top's general draw stays in ``signoff/pending`` at 24 of 30, its best
figure, after these tests. Release 2.0's bench is release 1.3's, so the
workload runs and the power figures are unchanged.

4. Not checked
==============

- The full mutant check was not run on any trial bench. Each trial ran the
  one run that holds its test, with and without the mutant.
- Mutant 30's real hazard, a switch reversed part way, gives short pulses
  at the mux output. Only a netlist simulation with delays shows them, and
  none was run with the mutant.
