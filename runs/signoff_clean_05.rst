.. ============================================================================
.. signoff_clean_05.rst : make signoff of release 1.3 from a clean checkout
.. ============================================================================

=================================================================
Run signoff_clean_05: make signoff of release 1.3, clean checkout
=================================================================

1. First pass, empty build
==========================

``make signoff`` ran in a fresh clone of commit 1cffef0, with an empty
``build/`` and an empty home folder, on the default 8 threads. It built the
lane, release 1.0's top, release 1.1's change, release 1.2's spares and scan
swap on both levels and release 1.3's patch, synthesis and metal-only change
on both levels, ran the sign-off command on release 1.3's lane and top, and
the project's own checks on release 1.3's layouts. It took 71.4 minutes,
with sign-off runs of the working build beside it. Every step passed but
one:

.. code-block:: text

   SIGNOFF PASS redshank_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL redshank_1_3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The top's record check failed because ``runs/signoff.csv`` held no row of
``redshank_1_3`` at that commit: the rows come from a first run with
``--record``, which had not yet been committed. Commit 9f4ef4f added them
(and made CI patch its sources once, a change of ``scripts/ci.sh`` only).
The final DEFs of all four releases, the lane's views and the change's
tables came out byte for byte as in the working build of run
metal_change_01; the GDS files differ only in their header dates.

2. Second pass, commit 9f4ef4f
==============================

``make signoff`` then ran again in the same clone, pulled to 9f4ef4f. Every
stage was up to date, so it ran the two sign-offs and every own check
again, in 69.0 minutes, beside the lane's release run and CI. Both
configurations passed and every step passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank_1_3: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  spare-views-lane     PASS  metal-change-cases   PASS  metal-layout-lane
   PASS  metal-views-lane     PASS  metal-check          PASS  metal-layout-top
   PASS  finish-top           PASS  metal-check-cases    PASS  metal-netsim-scan
   PASS  eco-finish           PASS  metal-views          PASS  metal-netsim-reset
   PASS  spare-finish-top     PASS  metal-masks          PASS  metal-netsim-rate-top
   PASS  metal-finish-top     PASS  metal-masks-cases    PASS  metal-netsim-latency
   PASS  signoff-lane-1-3     PASS  metal-flat-timing    PASS  metal-netsim-latency-case
   PASS  signoff-top-1-3      PASS  metal-lane-clocks

The checks of release 1.3's top that concern the change read:

.. code-block:: text

   frozen   ports, pins, pin_order, outline, base_layers, clock_tree, layer/V7, layer/M8: 0 changes
   goals    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0),
            nets_rerouted 53 (at most 106)
   equiv    3176 of 3176 registers' next states proved equal to the synthesised netlist
   rtl      3176 of 3176 registers' next states proved equal to the RTL
   levels   build/signoff/redshank_lane_1_3/report.json says PASS
   record   16 figures within 2% of runs/signoff.csv
   mutants  26 of 30 (86.7%, 4 proved equivalent), control 18 of 20 (90%)

The lane's frozen check kept ports, pins, pin order, outline, base layers
and clock trees with 0 changes, cells added, removed, resized and moved 0,
and 13 nets rerouted (at most 26). Its equivalence proved 7,491 registers.

The own checks gave the figures in the following table.

=========================== ================================================
Check                       Result
=========================== ================================================
metal change stage case     the top's change from group 23 failed on setup
spare check, lane           5 spares in use, all listed; 259 unused gates
                            of 252 needed; 20 of 22 groups complete;
                            farthest register 29.43 um
spare check, top            5 spares in use, all listed; 345 unused gates
                            of 126 needed; 34 of 35 groups complete;
                            farthest register 41.31 um (over the 30 um bar)
spare check cases           an unlisted spare, a wrong pin, a line for an
                            unused spare and an untied input each failed
lane views                  abstract the same as release 1.2's; arcs within
                            2.0 ps and pins within 0.36 fF, each listed
mask list                   lane V1, M2 to M6; top V1, M2 to M7; no base
                            layer; its two cases failed and passed as they
                            must
flat timing                 setup +15.1 ps, hold +0.8 ps (func_53 FF)
core_clk, axi_clk at SS     386.4 ps, skew 34.2 ps; 307.0 ps, skew 18.6 ps
lane word clocks at SS      337.4 ps (rxclk_f), 340.7 ps (rxclk_h), skew
                            15.0 ps
layout                      SLVT 20.4% in the lane and 24.1% at the top,
                            channels 9.14 um, M7 reservation kept
scan shift                  every chain of the top with its lanes and of
                            the lane; spare flops on no chain
reset, rate, latency        pass, 20 rate switches in each of 8 lanes with
                            counts matching the model, trigger at 4 word
                            clocks with a loss of lock at TRIG_LEVEL 0; the
                            latency run failed on release 1.2's lane
=========================== ================================================

3. Lane after the bench change, commit e1cb81d
==============================================

Commit e1cb81d changes only the lane bench in the patch: the workload run
reads every snapshot word before its first command, which catches the
surviving mutant 102. The lane's sign-off ran again on the same build at
that commit, in 46 minutes beside the release runs:

.. code-block:: text

   SIGNOFF PASS redshank_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   mutants  28 of 30 (93.3%, 1 proved equivalent), control 16 of 20 (80%, 1 proved equivalent)

The top's sign-off of the second pass stands for e1cb81d too: the top's
sources, bench and layouts are the same at both commits.

``make signoff-earlier``, which now signs off releases 1.0 to 1.2, was not
run on this build. Their configurations last passed in run
signoff_clean_04 (releases 1.0 and 1.1 by ``make signoff-earlier``, release
1.2 by ``make signoff``), and their sources, scripts and layouts are
unchanged since, as the byte-for-byte DEFs of this run show.
