.. ============================================================================
.. grade_signoff_01.rst : release 3.0 signed off on the working build
.. ============================================================================

===========================================================
Run grade_signoff_01: release 3.0's sign-off, working build
===========================================================

The layouts of run grade_place_01 were signed off on the working build
with release 3.0's bench (``eco/release_3_0_bench.patch``), and the
project's own checks of release 3.0 (``GRADE_STEPS`` of ``grade.mk``) were
run on the same layouts. No layout changed between the two runs.

1. Lane
=======

``signoff run signoff/redshank_lane_3_0.toml`` gave SIGNOFF PASS with 28
checks passed and macros, antenna, rebuilt, levels, faults and record not
applicable (the figures were written to ``runs/signoff.csv`` with
``--record``).

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS redshank_lane_3_0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=13.697 setup_slack_ns=0.039409 hold_slack_ns=0.006905 synth_cells=25670

The mutant draws are release 2.0's, since the RTL is, and so are their
results: 26 of 30 of the general draw (86.7%) and 15 of 20 of the control
draw (75%), with the same survivors (5, 16, 25 and 96 among them). The
goals hold: 13.697 mW against 14.93 mW, a trigger latency of 4 word clocks,
48 symbols and 8 samples per word. The static drop is 0.45% on VDD and
0.46% on VSS.

2. Top
======

The top was signed off in parts while the lane's whole run was made, in
four runs with ``--only`` on the same layout, so that no whole run of the
top was made on this build. The parts and their verdicts are given in the
following table.

================================= ===================================================
Groups and checks                 Result
================================= ===================================================
timing, layout, logic             every check passed (slack 60 of 60: setup +22.5 ps
                                  in func_112 at SS, hold +9.9 ps at FF); power and IR
                                  could not run, the bench being at release 2.0's
                                  clocks then
function, decks, lock, logic,     every check passed but bench (one item, below),
layout, timing                    power and IR (the lane's whole run was not yet
                                  there) and the general mutant draw: 24 of 30
                                  caught (80%, bar 85%), control 16 of 20 (80%);
                                  DRC, LVS, gate simulation and SDC passed
power, ir, levels                 power 232.245 mW against 242.0 mW, drop 1.44% on
                                  VDD and 1.37% on VSS, the lane's whole run read as
                                  PASS
bench, after the design file fix  33 of 33 items passed
================================= ===================================================

The first function run failed one item of the bench check: the top's
design file gave scan_clk 10 ns, where the bench drives scan_clk from
axi_clk in capture mode, as release 2.0's design file states. With
scan_clk at axi_clk's 1.6666 ns the bench check passes.

3. Own checks
=============

Every own check of release 3.0 passed, as given in the following table,
each first on its own and then all of them again in one call of ``make
grade-checks`` after the hand-off of run grade_release_01 (exit 0).

=============================== ======================================================
Check                           Result
=============================== ======================================================
grade-spares                    lane 276 spares of 257 needed, registers within 26.84
                                um; top 360 of 126, within 24.81 um
grade-views                     abstract equal to release 2.0's, 336 pins, 4,143
                                tables; port timing listed, not bounded
grade-flat-timing               setup +18.1 ps, hold +7.5 ps over all modes and corners
grade-lane-clocks               rxclk_f 314.6 ps, rxclk_h 313.8 ps, skew 22.2 ps at SS
grade-layout-lane               utilization 67.7%, SLVT 19.2%, pins on their edges
grade-layout-top                select band 9.14 um, M7 reservation 33.5%, SLVT 20.8%
grade-netsim-scan               every chain of the lane and the top shifted
grade-netsim-reset              lane and top outputs known after reset from all-X
grade-netsim-rate-top           20 switches in each of 8 lanes, shortest phase each
                                lane's own half period (426.62 to 426.68 ps)
grade-netsim-rate-top-2-0       the same with release 2.0's benches at release 2.0's
                                clocks (451.72 ps and up)
grade-netsim-latency            4 word clocks, 129 of 129 triggers
grade-trigger                   trigger at its pin at 433.7 ps, +95.3 ps
grade-view-changes-case         the summary stops on an unreadable change
=============================== ======================================================

The draw of mutants is release 2.0's: the mutated netlist of the top's
draw equals release 2.0's of run signoff_clean_06 once the source folder's
name is set aside, and the same six mutants of the general draw survive (6,
7, 9, 30, 31 and 34), with the causes of run mutants_04. The item is listed
in ``signoff/pending`` for release 3.0's top, and the CI run of commit
66da442 in a clean clone (below) reported it OPEN.

4. CI
=====

``.ci/run`` in a clean clone of commit 66da442 with an empty build and home
folder, beside the top's sign-off runs above, passed 7 of its 8 steps in
2,736 s. The top's early run failed its SDC check on the design file's
scan_clk target, which release 2.0 gives as the 10 ns shift period; with
that fixed (commit 4230396) the step passed in the same clone. The top's
function checks took 2,733 s, 2,729 s of it in the mutant check.

.. code-block:: text

   CI PASS lane_function (763 s)
   CI PASS top_function (2733 s)
   CI PASS lane_flow (87 s)
   CI PASS lane_equivalence (129 s)
   CI PASS lane_early (377 s)
   CI FAIL top_early (262 s)
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught [open: ...]

5. Not made
===========

No whole run of the top was made on this build, and neither level was
signed off from a clean clone with the locked files beside it. ``make
signoff-earlier`` with release 2.0 was not run.

