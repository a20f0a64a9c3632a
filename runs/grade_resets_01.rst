.. ============================================================================
.. grade_resets_01.rst : release 3.0's reset mend, rate mux gating checks, M7
.. ============================================================================

=====================================================================
Run grade_resets_01: reset crossings, rate mux gating checks and M7
=====================================================================

Release 3.0's first layout (runs grade_place_01 and grade_signoff_01, RTL of
release 2.0) had three faults, mended together here and laid out once:

1. the output of a reset synchronizer, asserted asynchronously, was used as
   data by axi_clk logic that the reset does not clear, at the top
   (``u_core_reset`` into the AXI response code, read data and the recorded
   assertion) and in the lane (``rx_reset`` into ``csr_rdata``, the write
   refusal and ``csr_err``), and ``smp_valid`` was gated by the sample
   FIFO's read reset;
2. func_112 and func_56, like every earlier functional mode, set case
   analysis on the enable inputs of the rate mux's AND gates, so no
   signed-off mode timed the clock-gating setup and hold checks there;
3. the floorplan check passed an M7 reservation as low as 30% of the die
   width.

The mend is ``eco/release_3_0_resets.patch`` on the copy of the sources
(*Redshank-ED Design Specification*, section 13.11), mode files that stop
the idle rate's clock at its AND gate's output instead of holding the
enables (*Redshank-ED Timing Constraints*, section 9), and a lower M7 bound
of one third. The layouts before the mend were kept outside the build and
read again for the "before" column below.

1. Reset reach, before and after
================================

The own reset reach check (``scripts/reset_reach.tcl``, *Redshank-ED
Sign-off Checks*, section 12) was written first and run on the routed
netlists of the first layout, then on those of the mend.

================================== ===================== =====================
Netlist, mode                      Before the mend       After the mend
================================== ===================== =====================
lane, func_112                     FAIL: 68 of 6,930     PASS: 0 of 6,866
                                   endpoints             endpoints
lane, func_56                      FAIL (the same 68)    PASS: 0 of 6,866
top, func_112                      FAIL: 38 of 467       PASS: 0 of 430
================================== ===================== =====================

Before the mend the lane failed on the 32 ``csr_rdata`` flops and
``csr_err``, reached from ``u_rx_reset_axi`` and from
``u_regs.u_rx_flag_sync``, and on the port ``smp_valid`` from
``u_core_reset_core`` and ``u_rx_reset_core``. The top failed on the 32
``s_axi_rdata`` flops, ``s_axi_rresp``, ``s_axi_bresp``,
``core_reset_before`` and the read, write and transfer flags of the core
reset, all reached from ``u_core_reset``:

.. code-block:: text

   FAIL u_core_reset.stage[1]$_DFF_PN0_ -> u_axi_slave.s_axi_rresp[1]$_DFFE_PP_/D (axi_clk)
   FAIL u_core_reset.stage[1]$_DFF_PN0_ -> u_axi_slave.core_reset_before$_SDFF_PP0_/D (axi_clk)
   # 467 endpoints judged, 38 failed, 15 s
   FAIL u_regs.u_rx_flag_sync.stage[1]$_DFF_PP0_ -> u_regs.csr_rdata[0]$_DFF_P_/D (axi_clk)
   FAIL u_rx_reset_core.stage[1]$_DFF_PN0_ -> port smp_valid
   # 6930 endpoints judged, 68 failed, 125 s

After the mend the same endpoints are reached only through the first flop
of ``u_axi_slave.u_core_reset_sync`` and ``u_regs.u_rx_reset_sync``, which
the check passes as synchronizers. ``make grade-reset-reach-case`` runs the
check on release 2.0's final lane and top and must see it fail on
``csr_rdata``, ``smp_valid`` and ``s_axi_rresp``; it does.

The sign-off command's crossing check, with the lane's reset entry
narrowed to the paths that end at registers which the reset clears, did
not flag these paths before the mend: it follows a reset to its first
synchronizer and judges the synchronizer, not the logic behind it. The
own reset reach check is therefore the check that fails before the mend
and passes after it.

The benches were brought to the figures of section 13.11 of the
specification (``eco/release_3_0_bench.patch``, *Redshank-ED Verification
Plan*, section 12). On the RTL before the mend the new checks fail: lane
rx_reset (41 mismatches, RX_RESET read 1.0 ns after rx_rst_n), lane
core_reset (7 mismatches, a word from before the flush on the sample
bus), top core_reset (4 mismatches, a window read cut 2.20 ns before
RVALID) and top start_clear_resets (3 mismatches). On the mend, the lane
bench passes 19 of 19 and the top bench 33 of 33.

2. Rate mux gating checks
=========================

``scripts/gating_case.tcl`` reads the clock-gating setup and hold slack at
``u_clock.u_switch.u_gate_f/B`` and ``u_gate_h/B`` of the routed lane at
SS, then puts 0.55 of each enable's clock period on its net and must see
the setup slack go negative.

============================== =================== ====================
Lane, SS                       Before (func_112)   After (func_112 and
                                                   func_56)
============================== =================== ====================
u_gate_f setup / hold (ps)     no check timed      +79.9 / +261.5
u_gate_h setup / hold (ps)     no check timed      +443.9 / +281.1
u_gate_f, 469.3 ps on enable   no check timed      -412.7
u_gate_h, 938.6 ps on enable   no check timed      -541.5
============================== =================== ====================

With the old mode file the check found no gating check at either gate and
failed on all six lines. The new mode files, run on the lane before the
mend, gave +80.6 / +258.0 ps and +435.7 / +290.0 ps, and the sign-off
command's slack, SDC, exceptions, constrained and clocks checks passed with
them. The lane's crossing entries now list the enable synchronizers
(``enable_f``, ``enable_h``, gated by ``rate_applied`` and the rate reset
chain); without those entries the crossing check reported the enable
crossings as unlisted, and with them it passes.

3. M7 bound
===========

The floorplan check now requires at least one third of the die width in
M7 reservations. ``make grade-m7-case`` narrows every M7 reservation of
the routed top by 7.5% and must see the check fail on the M7 line alone;
before the change the bound of 0.30 passed a case of 30.9%, and now the
case fails on it. The routed top keeps 33.5%.

4. Layout
=========

``make grade-finish`` laid out both levels of the mend from synthesis,
with release 2.0's flow settings. The lane met setup and hold (WNS 0 in
the flow's finish report). Its synthesis has 25,907 cells and 5,453.1 um2
of cell area (25,670 and 5,418.0 in run grade_signoff_01).

The top's cell area rose to 2,146.5 um2 with scan flops (2,143.8 before),
and the floorplan's height from CORE_UTILIZATION rounded to 805 rows
instead of 804: the die came out 219.51 um high, and the sign-off frozen
check failed on the outline and on 118 pins. Release 3.0's settings now
keep release 2.0's core height of 217.08 um (``TOP_CORE_HEIGHT``), and the
top was laid out again in 3 minutes at 412.776 x 219.240 um, 52.1% of the
core less the lanes, with WNS 0 in the flow's finish report. A partial
sign-off run of the top (lock, design, size, equivalence, RTL, structure,
crossings, frozen, placement, macros, grid, routing, corners, parasitics,
slack, clocks, electrical, SDC, constrained, exceptions) then passed
everything, the frozen check 4 of 4.

5. Other checks that the mend moved
===================================

- **Views.** ``smp_valid`` is now a register output, so the lane's views
  lost the combinational arc from ``test_mode``, and ``make grade-views``
  failed on it. The comparison now requires exactly that arc to be gone
  (``--removed-arc``), and fails on any other arc change; ``make
  grade-views-case`` (release 2.0's views against themselves) fails on the
  three corners' removed-arc lines, as it must.
- **Equivalence case of CI.** The failing case inverts one XOR gate of the
  placed lane. On the mend's netlist the first XOR2x2 of the file feeds bit
  126 of a sum-of-squares accumulator; inverted, it showed at no output in
  the search's 300 s, and the case ended with no answer (exit 2), which
  failed CI. The case now takes the first XOR2x2 within one register of an
  output port (``_28066_``), and the check found the difference in 38 s.
  The proof of the unchanged netlist passed in 8 s.
- **Lane utilization.** The routed lane with spares has 68.2% cell area
  over the core, against the floorplan check's bound of 68% at most placed
  (67.7% in run grade_signoff_01), so ``make grade-layout-lane`` fails on
  that line. The synthesis maps the mend's RTL with 543 more BUFx4 and
  fewer BUFx2 and complex gates, and two more flops (the new
  synchronizer). No flow change was found that has a
  reason beyond lowering the figure, and the miss stays listed.

6. Sign-off
===========

Both levels were signed off on the working build with ``signoff run`` and
``--record``, the lane first.

**Lane.** SIGNOFF PASS, 28 checks passed, macros, antenna, rebuilt,
levels, faults and record not applicable. A first whole run on the same
layout, without ``--record``, had passed every check but the record, which
compared its figures with those of the first layout (cell area, wire
length, exceptions); the run with ``--record`` renewed them. The slack
check now holds the rate mux's gating checks in every mode and corner
(75 items, 63 before): gating setup +81.0 ps and hold +260.4 ps at SS,
+220.6 and +145.7 ps at FF, at ``u_clock.u_switch.u_gate_f/B``.

.. code-block:: text

   PASS  slack        75 of 75 items passed
   PASS  crossings    13 of 13 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS redshank_lane_3_0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=25907 cell_area_um2=5453.1 power_mw=13.886 setup_slack_ns=0.037042 hold_slack_ns=0.00445

The lane draws 13.886 mW (13.697 mW on the first layout; goal 14.93 mW),
with a static drop of 0.50% on VDD and 0.51% on VSS. Its mutant draws
catch 26 of 30 and 15 of 20, with release 2.0's survivors. The lane's
``signoff run --release`` then passed too, with 29 checks, its record
check comparing 18 figures with ``runs/signoff.csv``.

**Top.** SIGNOFF OPEN, 29 checks passed and the general mutant draw open
as ``signoff/pending`` lists it; antenna, rebuilt, faults and record not
applicable. The levels check read the lane's run as PASS.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        20 of 20 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)
   SIGNOFF OPEN redshank_3_0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=12605 cell_area_um2=4064.5 power_mw=233.58 setup_slack_ns=0.02245 hold_slack_ns=0.009126

The top draws 233.58 mW with the lanes (232.25 mW on the first layout;
goal 242.0 mW), with a static drop of 1.25% on VDD and VSS. Its general
draw on the mend's RTL catches 24 of 30, and the six survivors are those
of release 2.0 (6, 7, 9, 30, 31 and 34), with the causes of run
mutants_04; the control draw catches 16 of 20. The top is therefore not
signed off.

**Own checks.** ``make grade-checks`` ran every own check of release 3.0 on
the final layouts in one call (21 minutes) and failed only
``grade-layout-lane``, on the lane utilization of section 5. Flat timing
gave setup +12.6 ps and hold +8.2 ps over func_112, func_56 and shift at SS
and FF; the word clock trees 329.1 ps (rxclk_f) and 326.6 ps (rxclk_h) at
SS with 27.2 ps of skew, within the tree target of 330 ps; core_clk 371.0
ps and axi_clk 255.8 ps; the trigger reaches its pin at 433.9 ps, +95.1
ps; the rate switches under traffic left every lane's shortest phase at its
own half period (426.62 to 426.68 ps); the trigger latency stayed 4 word
clocks (129 of 129 triggers); the spare check passed at both levels (lane
27.70 um, top 27.89 um of reach); the top's layout check passed 24 of 24
with the M7 reservation at 33.5%.

**Hand-off.** ``make handoff`` wrote release 3.0's 22 views with
``SHA256SUMS`` from the mend's layouts. The SDC check found no difference
over 1.0 ps in any mode and corner at either level (largest 0.279 ps, the
lane's shift hold at FF), and its failing case, the lane's func_112 SDC
without rxclk_f, failed on five figures, as it must.

**CI.** On the working build the lane's function step passed in 5
minutes and the top's in 61 minutes with 4 threads (bench 33 of 33,
coverage 3 of 3, mutants open as listed), and the equivalence step with
its failing case passed. ``.ci/run`` in a clean clone of commit 51996dc,
with an empty build and home folder and no other run on the machine,
passed all 8 steps in 2,243 s:

.. code-block:: text

   CI PASS lane_function (399 s)
   CI PASS top_function (2241 s)
   CI PASS sources (1 s)
   CI PASS lane_flow (39 s)
   CI PASS lane_equivalence (59 s)
   CI PASS lane_early (199 s)
   CI PASS top_early (109 s)
   CI PASS configs (10 s)
   ci: 8 passed, 0 failed

7. Not made
===========

``make signoff`` from a clean clone with the locked files beside it and
``make signoff-earlier`` with release 2.0 were not made on the mend. In the
clean clone's CI run the lock check was not applicable, since no locked
files stood beside the clone. The causes of the lane views' port
arcs that moved against release 2.0 on this layout were not traced.
