.. ============================================================================
.. release_03.rst : release runs and hand-off of release 1.2
.. ============================================================================

========================================================
Run release_03: release runs and hand-off of release 1.2
========================================================

``signoff run --release`` applies the release bars, under which no item may
be open. It ran on the clean build of run signoff_clean_04 (commit
a465075), once on release 1.2's lane and once on release 1.2's top, whose
check of levels took the lane's release run (``-D
lane_run=build/signoff/release_lane_1_2``). Both passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane_1_2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank_1_2: 31 passed; not applicable: antenna, rebuilt, faults

The lines of both runs that concern the change read:

.. code-block:: text

   lane: PASS  frozen       7 of 7 items passed
   lane: PASS  equiv        5 of 5 items passed
   lane: PASS  goals        9 of 9 items passed
   lane: PASS  record       18 of 18 items passed
   top:  PASS  frozen       5 of 5 items passed
   top:  PASS  equiv        6 of 6 items passed
   top:  PASS  rtl          6 of 6 items passed
   top:  PASS  levels       1 of 1 items passed
   top:  PASS  goals        9 of 9 items passed
   top:  PASS  mutants      2 of 2 items passed

``make handoff`` then built release 1.2's views on the same build in 4
minutes 43 seconds on four threads, beside the top's release run. Both
levels' views come from release 1.2's final databases: the netlists hold
the spares (308 in the lane, 420 at the top), and the lane's abstract is
release 1.0's byte for byte. The SDC check of the views passed with no
difference over 1.0 ps (the largest 0.498 ps, lane shift hold at FF), and
its failing case (the lane's func_106 SDC without rxclk_f) failed as it
must.
