.. ============================================================================
.. release_02.rst : release runs of release 1.1
.. ============================================================================

===============================================
Run release_02: release runs of release 1.1
===============================================

``signoff run --release`` applies the release bars, under which no item may
be open. It ran on the clean build of run signoff_clean_03 (commit
d18b67f), once on the lane, whose bench file lists changed since release
1.0, and once on release 1.1's top. Both passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's run took its check of levels from the lane's release run. The
lines of release 1.1's run that concern the change read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed

``make handoff`` then built release 1.1's views on the same build in 5
minutes 24 seconds on four threads. The top's views come from the ECO's
final database (its netlist holds ``u_hist_ctrl.start_after_clear``), and
the lane's Liberty views are release 1.0's byte for byte. The lane's GDS
differs from the working build's only in the dates that its records carry.
The SDC check of the views passed with no difference over 1.0 ps, and its
failing case (the lane's func_106 SDC without rxclk_f) failed as it must.
