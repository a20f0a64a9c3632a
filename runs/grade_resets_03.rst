.. ============================================================================
.. grade_resets_03.rst : release 3.0's snapshot mask, laid out and signed off
.. ============================================================================

===========================================================
Run grade_resets_03: the snapshot mask and the scan ends
===========================================================

On the layout of run grade_resets_02 the lane register file cleared its
snapshot mask when it accepted a CMD write with SNAPSHOT set, not when the
receive side took the command. A write that the register file accepted at
the edge at which axi_rst_n had already cleared ``ctrl_reset_n`` raised no
command, yet unmasked the copies. After rx_rst_n the snapshot registers
then read the SNAPSHOT from before the receive reset (WORDS LO 0x00004722
where 0 or a new SNAPSHOT was due), or, on a lane that had taken no
SNAPSHOT since power-up, the copies' power-up values.

1. Mend
=======

``eco/release_3_0_resets.patch`` clears ``snapshot_void`` on
``command_seen`` with ``command_data[0]``: the register file's view of the
receive side's busy flag, which rises at the word clock edge at which the
receive side starts a SNAPSHOT. The paths on which an accepted command can
fail to reach the receive side were read in the RTL:

- axi_rst_n clears ``command_request`` through ``ctrl_reset_n`` before the
  receive side's synchronizer takes it: ``command_seen`` never rises, and
  the mask stays set (the reported case);
- rx_rst_n clears the command through the synchronized receive reset, and
  the receive side's own reset clears its busy flag; ``rx_reset_seen`` sets
  the mask with priority over the clear, and clears ``command_seen`` at
  the next axi_clk edge;
- a write accepted in the two axi_clk cycles before RX_RESET reads 1 raises
  a request that the receive side, already in reset, never takes; the
  synchronized reset then sets the mask;
- a SNAPSHOT that a receive reset stops part way leaves some copies taken;
  the mask is set again by the reset, and until then reads are refused,
  since ``command_seen`` falls no earlier than ``rx_reset_seen`` rises.

A command that the receive side took before an axi_rst_n still clears the
mask, since ``command_data`` is cleared only by the receive reset.

2. Test that fails before and passes after
==========================================

The lane bench's ``axi_reset`` run goes on with ``test_snapshot_cut``: 34
SNAPSHOT writes, each after an rx_rst_n pulse and relock, each cut by
axi_rst_n at a point from the write's handshake edge to one cycle past its
response, 16 of them in the cycle in which the lane's request stage holds
the write. Five registers (WORDS, SYM_ERR, BIT_ERR, and a class's COUNT and
SQUARES) must all read 0 or all read a new SNAPSHOT at one word boundary
after the relock. In Verilator:

.. code-block:: text

   before: MISMATCH 16096000 ps: SNAPSHOT write cut by axi_rst_n 2.02 axi_clk periods after its
           handshake edge: WORDS LO 0x00000156 (pre-reset) SYM_ERR LO 0x00000021 (pre-reset) ...
           read, expected all 0 or a new SNAPSHOT with WORDS LO 0x00000079 to 0x000000d7
   before: BENCH FAIL 16 mismatches
   after:  SNAPSHOT writes cut by axi_rst_n, cycle after the handshake:performed/not performed
           0:0/2 1:0/4 2:0/16 3:6/0 4:3/0 5:3/0
   after:  32838 checks, 0 mismatches
   after:  BENCH PASS

The run takes 3.9 s of wall time. In the simulator of ``tools/`` the
``axi_reset`` run already failed before the test was added, with 11
mismatches "register bus answer outside its cycle": the bench's bus monitor
reads the expected answer edge 50 ps after a clock edge, in the same time
step in which the reset test clears it. Sign-off runs the bench in
Verilator, where the run passes; the monitor was left as it is.

3. Layout
=========

``make grade-finish`` laid both levels out anew. The first attempt stopped
in the top's ECO stage: detailed routing left 1,048 violations in the
channel under slot 3's SRAMs, after global-route repair had met 1,623
setup endpoints (-758 ps) and inserted over 2,000 hold buffers. The lane's
views had changed kind: the head of scan chain 6 had become an axi_clk
flop, so ``scan_in[6]`` was timed against axi_clk instead of rxclk_f and
rxclk_h, and ``make grade-views`` failed on that arc against release 2.0.
The scan stitch now keeps a word clock flop at each end of every chain of
release 3.0's lane (``SCAN_END_CLOCKS``), which moved chain 6's ends from
positions 5 and 930 of 931. With that, the lane's arcs match release 2.0's
again, and the top routed with no violation.

The lane has 25,971 synthesis cells and 5,380.5 um2 of cell area, 32,498
placed cells and a placed utilization of 67.3%; the top has 12,631 cells
and 4,063.0 um2.

4. Sign-off
===========

**Lane.** SIGNOFF PASS with ``--record`` (28 checks).

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        75 of 75 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS redshank_lane_3_0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=25971 cell_area_um2=5380.5 power_mw=13.542 setup_slack_ns=0.030307 hold_slack_ns=0.006894

Worst setup +30.3 ps (``u_rx_reset_word.stage[1]`` to
``u_capture.samples[42]``, func_112 at SS), hold +6.9 ps at FF. The rate
mux's gating check at ``u_gate_f``: setup +98.5 ps and hold +245.5 ps at
SS. The lane draws 13.542 mW (goal 14.93 mW), with a static drop of 0.45%
on VDD and 0.49% on VSS. Its mutant draws catch 26 of 30 and 14 of 20, the
survivors those of run grade_resets_02. The lane's ``--release`` run
passed (29 checks).

**Top.** A first whole run, started beside the lane's, failed its power,
IR drop, levels and goals checks: it reads the lane's sign-off report,
which the lane's run, emptying its folder, had not yet written. Run again
after the lane's, the top gave SIGNOFF OPEN, 29 checks passed, the general
mutant draw open as ``signoff/pending`` lists it.

.. code-block:: text

   PASS  power        20 of 20 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)
   SIGNOFF OPEN redshank_3_0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=12631 cell_area_um2=4063 power_mw=230.73 setup_slack_ns=0.004382 hold_slack_ns=0.003022

Worst setup +4.4 ps (``g_slot[7].u_slot.read_count[18]`` to
``u_hist_readout.row_sum[18]``, func_112 at SS), hold +3.0 ps in shift at
FF. The top draws 230.73 mW with its lanes (goal 242.0 mW), with a static
drop of 1.35% on VDD and 1.41% on VSS. The general draw's survivors are 5,
6, 7, 9, 30 and 34, and the control draw catches 16 of 20, as in run
grade_resets_02.

**Own checks.** ``make grade-checks`` passed every step in one call.
Flat timing: setup +4.4 ps (func_112 and func_56 at SS), hold +1.5 ps
(shift at FF). Clock trees at SS: core_clk 406.7 ps (skew 22.5 ps),
axi_clk 281.0 ps (24.8 ps), the lane's word clock 309.0 ps (rxclk_f) and
311.2 ps (rxclk_h) with 17.4 ps of skew, inside the grade's tree target of
330 ps. The trigger flop is clocked at 302.8 ps and the trigger reaches its
pin at 432.0 ps, +97.1 ps against its budget of 529.0 ps. The own gating
check: ``u_gate_f`` +97.8 and +246.1 ps, ``u_gate_h`` +451.0 and +282.4 ps
at SS. Shortest mux phases 426.620 to 426.679 ps at the grade and 451.718
to 451.781 ps at release 2.0's clocks; trigger latency 4 word clocks.
Spares: lane 276 of 260 needed, 27.03 um reach; top 370 of 127, 29.54 um.
SLVT share: lane 16.5%, top 24.1%. M7 reservation 33.5%. Reset reach:
PASS on both levels (lane 294 readers, top 1,200, all listed), and its
case fails on release 2.0's netlists. The views check finds release 2.0's
4,143 timing tables at each corner again.

The figures that moved against run grade_resets_02 are given in the
following table.

================================= ================ ================
Figure                            grade_resets_02  grade_resets_03
================================= ================ ================
lane setup / hold (ps)            +19.0 / +5.6     +30.3 / +6.9
lane power (mW)                   13.906           13.542
lane synthesis cells              25,673           25,971
lane placed utilization           67.7%            67.3%
word clock insertion, SS (ps)     337.2            309.0
trigger slack, func_112 SS (ps)   +48.9            +97.1
top setup / hold (ps)             +8.7 / +3.7      +4.4 / +3.0
top power (mW)                    234.263          230.729
flat setup / hold (ps)            +9.0 / +6.5      +4.4 / +1.5
================================= ================ ================

5. Not made
===========

``make handoff`` wrote both levels' views and SDCs; its SDC check found
no difference over 1.0 ps (the largest 0.484 ps, the lane's shift hold at
SS), and its failing case, the lane's func_112 SDC without rxclk_f, was
rejected. The pictures in ``runs/`` were drawn from this layout (worst
global-route gcell of the top 102.9%). ``make grade-power-units`` and the
clean-clone runs of ``make signoff`` and ``make signoff-earlier`` were not
made.

``.ci/run`` from a clean clone of commit 7ddb997, with an empty build and
home folder, passed all 8 steps in 42 minutes, beside the top's sign-off
run: the top's function step took 2,539 s and the lane's 913 s, the lane
flow, equivalence and early runs 65, 121, 399 and 254 s.
