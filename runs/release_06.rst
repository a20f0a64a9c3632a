.. ============================================================================
.. release_06.rst : release run and hand-off of release 2.0
.. ============================================================================

========================================================
Run release_06: release run and hand-off of release 2.0
========================================================

Both runs used the clean build of run signoff_clean_06, at commit 7d62be7.

1. Release run of the lane
==========================

``signoff run --release`` applies the release bars, under which no item may
be open. On release 2.0's lane it passed, in 44.4 minutes on four threads,
beside the clean run's top sign-off and own checks and, for its last 12
minutes, ``make signoff-earlier``:

.. code-block:: text

   SIGNOFF PASS redshank_lane_2_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   mutants  26 of 30 (86.7%), control 15 of 20 (75%)
   record   18 of 18 items passed

Its figures are those of the clean run's lane sign-off (power 12.358 mW,
setup +29.5 ps, hold +5.7 ps, 25,562 synthesis cells).

2. Release run of the top: not made
===================================

The clean run left release 2.0's top SIGNOFF OPEN on its general mutant
draw (24 of 30, 80%, against the bar of 85%), which stands in
``signoff/pending``. Under the release bars an open item fails, so the
top's release run could only fail on that item; it was not made. The
top is not released until the item is closed, which needs a bench that
reaches the survivors, and the bench of releases 1.0 to 1.3, which release
2.0 runs, is locked.

3. Hand-off
===========

``make handoff`` built release 2.0's views on the same build in 17 minutes
37 seconds on four threads, beside the clean run's top sign-off and the
earlier releases' sign-off runs, and wrote ``SHA256SUMS`` over its 22 files. The views come from release 2.0's final databases at
both levels, spares included; the lane's abstract is release 1.3's byte
for byte (view comparison of run signoff_clean_06). The check of the
stand-alone SDCs passed on all 60 figures, both levels, three modes and
two corners, with the tolerance of 1.0 ps unchanged; the lines that are not
exactly equal are given here:

.. code-block:: text

   run                    figure        original     written    delta
   lane_func_106_FF       setup_wns      201.280     201.117   -0.163 ok
   lane_func_53_SS        setup_wns       99.066      99.264    0.198 ok
   lane_func_53_FF        setup_wns      201.280     201.117   -0.163 ok
   lane_shift_SS          hold_wns        25.634      26.593    0.959 ok
   lane_shift_FF          hold_wns         8.962       8.932   -0.030 ok
   PASS  0 differences over 1.0 ps or faults

The largest difference is 0.959 ps of hold in shift at SS, 0.04 ps inside
the tolerance: the written SDC keeps one reference register for each port
budget, chosen on the mean of the early and late arrivals over both
corners (run release_05), and the lane laid out anew moved that difference
from 0.64 ps in release 1.3 to 0.96 ps. The written SDC is the less
pessimistic one on that figure. The check's failing case, the lane's
func_106 SDC without rxclk_f, was rejected on five figures.
