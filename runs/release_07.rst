.. ============================================================================
.. release_07.rst : release run and hand-off of release 2.0 at 62d38dc
.. ============================================================================

==============================================================
Run release_07: release run and hand-off of release 2.0
==============================================================

Both runs used the clean build of run signoff_clean_07, at commit 62d38dc,
beside that run's top sign-off and own checks.

1. Release run of the lane
==========================

``signoff run --release`` on release 2.0's lane passed in 2,942 s (49
minutes) on four threads, with the locked files beside the clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2932 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redshank_lane_2_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its mutant draws caught 26 of 30 (86.7%) and 15 of 20 (75%), and its
figures are those of the lane's sign-off (12.358 mW, setup +29.5 ps, hold
+5.7 ps, 25,562 synthesis cells).

2. Release run of the top: not made
===================================

The top stays SIGNOFF OPEN on its general mutant draw, 24 of 30 against
the bar of 85% (runs mutants_04 and signoff_clean_07). Under the release
bars an open item fails, so the run was not made, and release 2.0's top is
not released.

3. Hand-off
===========

``make handoff`` built release 2.0's views in 1,090 s (18 minutes 10
seconds) on four threads and wrote ``SHA256SUMS`` over its 22 files, all
of which it verifies. Twenty of the files have the checksums of run
release_06. The two GDS files differ only in the time stamps of their
library and structure headers (302 in the top's, 216 in the lane's), and
are otherwise equal record for record. The check of the stand-alone SDCs
passed on all 60 figures with the tolerance of 1.0 ps, with the same
figures as run release_06:

.. code-block:: text

   run                    figure        original     written    delta
   lane_func_106_FF       setup_wns      201.280     201.117   -0.163 ok
   lane_func_53_SS        setup_wns       99.066      99.264    0.198 ok
   lane_func_53_FF        setup_wns      201.280     201.117   -0.163 ok
   lane_shift_SS          hold_wns        25.634      26.593    0.959 ok
   lane_shift_FF          hold_wns         8.962       8.932   -0.030 ok
   PASS  0 differences over 1.0 ps or faults

Its failing case, the lane's func_106 SDC without rxclk_f, was rejected on
five figures.
