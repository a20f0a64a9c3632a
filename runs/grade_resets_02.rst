.. ============================================================================
.. grade_resets_02.rst : release 3.0's reset data mend, laid out and signed off
.. ============================================================================

======================================================================
Run grade_resets_02: data that a reset changes, read by another domain
======================================================================

Run grade_resets_01 took each reset into the reading clock domain through
two synchronizing flops, so the masks and refusals act from the second
edge of the reading clock after an assertion. The registers that hold the
data still changed at the assertion, and for those edges a reader took
them whole, unmasked and unrefused:

1. the lane's snapshot copies, which the receive reset cleared through
   their snapshot clocks, read by the register file (a read returned a
   class's last increment, such as SQUARES LO of class 13 as 0x00000AA0);
2. the core's answer, cleared by core_rst_n at a core_clk edge at which
   its ready and valid flags could still load, read by the top registers
   (OKAY with 0 for HIST_COUNT 0x3BF);
3. the lane's CTRL, control load, command and status registers, cleared by
   the receive reset as it reached each flop, read by the register file's
   read data (0x2204 read as 0x2200); HIST_LANE and HIST_WORDS, cleared by
   axi_rst_n, read by the core side at a START whose request the reset let
   through (a run of length 0 on lane 0); and, found by the check below,
   the sample FIFO's entries and sample bus, cleared by either reset,
   taken whole by the FIFO's read side and by the top with ``smp_valid``.

1. Mend
=======

``eco/release_3_0_resets.patch`` now holds the whole of release 3.0's RTL
change (*Redshank-ED Design Specification*, section 13.11):

- the snapshot clocks run only in a SNAPSHOT, so a reset leaves the copies
  as they were, and the register file reads them as 0 from RX_RESET's rise
  until the register file accepts the next SNAPSHOT write;
- the register file's CTRL, control load, command and status
  synchronizers clear from the synchronized receive reset, at one axi_clk
  edge, the third after the assertion;
- the FIFO's entries and ``smp_data`` take no reset;
- the core's answer data and error take no reset; only ``core_ready`` and
  ``answer_valid`` clear;
- HIST_LANE and HIST_WORDS clear from axi_rst_n through two synchronizing
  flops, after any request that the reset let through has acted.

2. Tests that fail before and pass after
========================================

**Lane bench.** The ``rx_reset`` run goes on with ``test_snapshot_reset``:
after a SNAPSHOT of a lane whose every class has samples, rx_rst_n is
asserted at 56 points from four axi_clk periods before the edge that takes
a snapshot read to two after it, with the phase moved each time, on the
class whose samples are still on their way to the statistics. On the RTL of
run grade_resets_01 the run fails; on the mend it passes:

.. code-block:: text

   before: MISMATCH 52863000 ps: SQUARES[13] LO (0xac) read, rx_rst_n at 0.07 axi_clk periods
           from the edge that takes it: OKAY with 0x000001e4, expected OKAY with 0x0000495f or 0
   before: BENCH FAIL 8 mismatches
   after:  snapshot reads met by rx_rst_n, offset:recorded value/0 -4:0/4 -3:0/4 -2:0/12 -1:16/0 0:12/0 1:4/0 2:4/0
   after:  BENCH PASS

A separate thirteenth run was tried first and refused by the sign-off
command's design check (``bench/runs: 13 runs (at most 12)``), so the test
joined the ``rx_reset`` run.

**Reset reach check.** The project's check (*Redshank-ED Sign-off Checks*,
section 12) now holds each reset and follows the registers that it changes
at its assertion, and what same-clock registers take from them, to every
register of another clock and every output port that reads them; each such
reader must be listed with its reason in ``constraints/*/reset_readers.txt``.
Cases 2 and 3 need flops that take one assertion on either side of an
edge, which RTL simulation does not give, and the check stands for them.

================================== ===================== =====================
Netlist, func_112                  Before (run           After (this run)
                                   grade_resets_01)
================================== ===================== =====================
lane                               FAIL: 5,483 readers   PASS: 294 readers,
                                                         all listed
top                                FAIL: 198 readers     PASS: 1,200 readers,
                                                         all listed
================================== ===================== =====================

.. code-block:: text

   FAIL reader changed rx_rst_n: u_stats.g_class[9].u_sum.snapshot[28]$_DFF_P_ -> u_regs.csr_rdata[28]$_DFF_P_
   FAIL reader taken rx_rst_n: u_regs.csr_rdata[1]$_DFF_P_ -> port:csr_rdata[1] (from u_regs.u_switch_sync.second$_DFF_P_)
   FAIL reader changed core_rst_n: u_fifo.g_entry[7].entry_word[9]$_SDFF_PP0_ -> u_fifo.smp_data[9]$_DFFE_PP_
   # 6866 endpoints and 5544 readers judged, 5483 failed, 189 s
   FAIL reader changed core_rst_n: u_hist_ctrl.answer_data[9]$_DFFE_PP_ -> u_top_regs.access_rdata[9]$_DFFE_PP_
   FAIL reader changed axi_rst_n: u_top_regs.hist_words[9]$_DFFE_PP_ -> u_hist_ctrl.done$_DFFE_PP_
   # 430 endpoints and 1200 readers judged, 198 failed, 44 s

``make grade-reset-reach-case`` requires these failures on release 2.0's
netlists and sees them (lane 5,551 readers, top 237). While the rule was
written it also failed on its own list: entries that named a register
without its flop suffix matched no reader and failed, as an entry that
matches nothing must. The check took 3 minutes on the lane and 1 on the top.

3. Layout
=========

``make grade-finish`` laid out both levels anew from synthesis with release
2.0's flow settings, in 9 minutes. The lane has 25,673 synthesis cells
(25,907 before) and 5,416.5 um2 of cell area; the top 12,631 cells and
4,129.0 um2. The lane's placed utilization is 67.7%, inside the floorplan
check's bound of 68%, which the previous layout missed at 68.2%.

4. Sign-off
===========

**Lane.** SIGNOFF PASS with ``--record``. A first whole run failed the
crossing check: the register file's status synchronizers now clear from
the synchronized receive reset, and the lane's crossing entry for the
handshake synchronizers names ``u_regs.u_rx_reset_sync.second`` under
``gated_by``; with it the check passes 13 of 13.

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        75 of 75 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS redshank_lane_3_0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=25673 cell_area_um2=5416.5 power_mw=13.906 setup_slack_ns=0.018988 hold_slack_ns=0.005623

The lane draws 13.906 mW (goal 14.93 mW), with a static drop of 0.45% on
VDD and 0.48% on VSS. Its mutant draws catch 26 of 30 and 14 of 20. The
control draw's new survivor 110 inverts the restart term of segment 2 of
class 9's SUM, which differs only once that sum passes 2^28, as release
2.0's survivor 103 does; the other survivors are release 2.0's.

**Top.** SIGNOFF OPEN, 29 checks passed, the general mutant draw open as
``signoff/pending`` lists it.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  levels       1 of 1 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)
   SIGNOFF OPEN redshank_3_0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=12631 cell_area_um2=4129 power_mw=234.26 setup_slack_ns=0.008716 hold_slack_ns=0.003678

The top draws 234.26 mW with its lanes (goal 242.0 mW), with a static drop
of 1.49% on VDD and 1.42% on VSS. The general draw's survivors are 5, 6, 7,
9, 30 and 34: five of release 2.0's, and 5, bit 33 of a lane's class SUM
held at 0, which shows only after more than 2^33 of that class's code
values. The control draw catches 16 of 20. The top is not signed off.

**Own checks.** ``make grade-checks`` passed every step in one call (21
minutes). Flat timing: setup +9.0 ps, hold +6.5 ps over func_112, func_56
and shift at SS and FF. Clock trees at SS: core_clk 399.9 ps (skew 21.9
ps), axi_clk 286.5 ps (23.2 ps), the lane's word clock 337.2 ps (rxclk_f)
and 334.6 ps (rxclk_h) with 15.9 ps of skew, within the 350 ps limit but
7.2 ps over the grade's tree target of 330 ps. The trigger flop is clocked
at 324.3 ps and the trigger reaches its pin at 480.2 ps, +48.9 ps against
its budget of 529.0 ps. The rate mux's gating checks: u_gate_f setup +37.6
ps and hold +296.7 ps, u_gate_h +404.0 and +320.3 ps at SS. Shortest mux
phases 426.620 to 426.679 ps at the grade and 451.718 to 451.781 ps at
release 2.0's clocks, 20 switches in each of 8 lanes; trigger latency 4
word clocks (129 of 129). Spares: lane 288 of 257 needed, 23.3 um reach;
top 370 of 127, 29.3 um. SLVT share: lane 17.5%, top 24.1%. M7
reservation 33.5%.

**CI steps on the working build.** The equivalence step failed first: its
case inverted the first XOR2x2 within one register of an output
(``_28298_``), which showed at no port in the search's 300 s (exit 2). The
case now inverts the output buffer of ``csr_ack`` (NOT-EQUIVALENT, exit 1)
and the step passes in 49 s. The lane flow, both early runs and the
configuration reading passed.

5. Release run and hand-off
===========================

The lane's ``signoff run --release`` passed (29 checks). ``make handoff``
wrote both levels' views and SDCs, and its SDC check found 0 differences
over 1.0 ps, while its failing case, the lane's func_112 SDC without
rxclk_f, was rejected as it must be. The congestion picture of the top was
drawn (worst gcell 102.9%). ``make grade-power-units`` and the clean-clone
runs of ``make signoff`` and ``make signoff-earlier`` were not made.

This layout was replaced by that of run grade_resets_03: the register file
unmasked the snapshot copies when it accepted a SNAPSHOT write, so a write
that axi_rst_n cut off before the receive side took it left the copies of
a SNAPSHOT from before the last receive reset readable.
