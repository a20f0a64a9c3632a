.. ============================================================================
.. signoff_clean_07.rst : make signoff of release 2.0 at commit 62d38dc
.. ============================================================================

==============================================================
Run signoff_clean_07: make signoff of release 2.0 at 62d38dc
==============================================================

1. The run
==========

``make signoff`` ran in a fresh clone of commit 62d38dc, with an empty
``build/`` and an empty home folder, on the default 8 threads, on a machine
with 15 cores and 47 GB. Since run signoff_clean_06 (commit 7d62be7) the
commits changed documents, records, the text of the pending row and the
first line of the power-by-unit tables, and no input of the build. The run
took 2 hours 22 minutes 47 seconds (8,567 s). The lane's release run (from
42 minutes in) and ``make handoff`` (from 97 minutes in) ran beside it on
four threads each, on the same build (run release_07).

The clone had no copy of the locked files beside it when the run started,
so both sign-offs report the lock check as not applicable. ``signoff
lock`` run in the clone 42 minutes in gave LOCK PASS (0 of 20 locked files
missing or changed, 0 pending rows off the locked list), and the lane's
release run, with the copy in place, passed its lock check.

2. Result
=========

The lane passed. The top is open on its general mutant draw alone, which
stands in ``signoff/pending`` (run mutants_04), and every own check passed.
The closing tally, in columns:

.. code-block:: text

   SIGNOFF PASS redshank_lane_2_0: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN redshank_2_0 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

   PASS  power-spare-lane      PASS  power-rtl-proof           PASS  power-layout-lane
   PASS  metal-views-lane      PASS  power-rtl-proof-case      PASS  power-layout-top
   PASS  metal-finish          PASS  power-release-proof       PASS  power-netsim-scan
   PASS  power-finish          PASS  power-release-proof-case  PASS  power-netsim-reset
   PASS  signoff-lane-2-0      PASS  power-spares              PASS  power-netsim-rate-top
   FAIL  signoff-top-2-0       PASS  power-views               PASS  power-netsim-latency
                               PASS  power-flat-timing
                               PASS  power-lane-clocks

The top's mutant check read:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 6055 s
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)

with the six survivors 6, 7, 9, 30, 31 and 34 of run signoff_clean_06 and
16 of 20 in the control draw. The lane's draws caught 26 of 30 and 15 of
20, with the survivors of run signoff_clean_06.

3. Figures against run signoff_clean_06
=======================================

Both sign-off reports were compared with those of run signoff_clean_06,
item by item: every figure and every item's text is the same, apart from
the lock check's items (section 1) and the benches' wall time (23.6 s
against 15.1 s for the lane's runs, 353.6 s against 318.4 s for the
top's). The main figures are given in the following table, and each
record check found its 18 figures within 2% of ``runs/signoff.csv``. The final DEFs of both levels are byte for byte
those of run signoff_clean_06's build, which still stood on the machine,
and the two GDS files differ from it only in the time stamps of their
library and structure headers.

=================================== ================ ================
Figure                              signoff_clean_06 signoff_clean_07
=================================== ================ ================
lane power, TT (mW)                 12.358           12.358
lane setup, hold (ps)               +29.5, +5.7      +29.5, +5.7
lane synthesis cells                25,562           25,562
top power, TT (mW)                  220.101          220.101
top setup, hold (ps)                +16.7, +7.3      +16.7, +7.3
top synthesis cells                 12,536           12,536
flat timing setup, hold (ps)        +13.7, +8.7      +13.7, +8.7
core_clk, axi_clk at SS (ps)        401.2, 280.5     401.2, 280.5
RTL proof                           1,668 of 1,668   1,668 of 1,668
RTL proof's case                    110 not equiv.   110 not equiv.
release proof, its case             EQUIVALENT, NOT  EQUIVALENT, NOT
spares, lane and top (unused)       276, 360         276, 360
scan flops, lane and top            7,451, 62,716    7,451, 62,716
SLVT share, lane and top            15.9%, 23.3%     15.9%, 23.3%
rate switches per lane, snapshots   20, 22           20, 22
trigger latency (word clocks)       4, 125 of 125    4, 125 of 125
top general draw                    24 of 30         24 of 30
=================================== ================ ================

The power figures equal those of run signoff_clean_06 because release 2.0
runs release 1.3's bench unchanged, so the workload that gives the
activity is the same.

4. CI alone
===========

Before this run ``.ci/run`` ran alone on the machine, with nothing else
running, from a fresh clone of commit fb48988 with an empty build and home
folder. It passed all 8 steps in 2,871 s (47 minutes 51 seconds):

.. code-block:: text

   CI PASS lane_function (745 s)
   CI PASS top_function (2869 s)
   CI PASS sources (1 s)
   CI PASS lane_flow (83 s)
   CI PASS lane_equivalence (108 s)
   CI PASS lane_early (442 s)
   CI PASS top_early (203 s)
   CI PASS configs (15 s)
   ci: 8 passed, 0 failed

The top's mutant check took 2,864 s of the top's function step and gave
the same 24 of 30, as an open item. CI misses its aim of 20 minutes by
that check. Commit 62d38dc changed only records, documents and the text of
the pending row after fb48988.

5. Not checked
==============

- ``make signoff-earlier`` was not run again, since releases 1.0 to 1.3
  did not change. It last passed on run signoff_clean_06's build (section
  3 of that record).
- The lock check inside both sign-offs (section 1).
- The top's release run, which fails on any open item.
