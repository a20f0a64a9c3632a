.. ============================================================================
.. release_04.rst : release runs and hand-off of release 1.3
.. ============================================================================

========================================================
Run release_04: release runs and hand-off of release 1.3
========================================================

``signoff run --release`` applies the release bars, under which no item may
be open. It ran on the clean build of run signoff_clean_05, on release
1.3's lane at commit 9f4ef4f and on release 1.3's top at e1cb81d, whose
check of levels took that lane run (``-D
lane_run=build/signoff/release_lane_1_3``; the lane's GDS and RTL are the
same at both commits). Both passed. A second release run of the lane, at
e1cb81d, whose lane bench reads every snapshot word before its first
command, was still running when this record was written; the lane's whole
sign-off at that commit passed (run signoff_clean_05).

.. code-block:: text

   lane 9f4ef4f  SIGNOFF PASS redshank_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   top  e1cb81d  SIGNOFF PASS redshank_1_3: 31 passed; not applicable: antenna, rebuilt, faults

The lines of the top's run that concern the change read:

.. code-block:: text

   top: PASS   frozen     8 of 8 items passed
   top: PASS   equiv      6 of 6 items passed
   top: PASS   rtl        6 of 6 items passed
   top: PASS   levels     1 of 1 items passed
   top: PASS   goals      9 of 9 items passed
   top: PASS   record     18 of 18 items passed
   top: PASS   mutants    2 of 2 items passed

``make handoff`` built release 1.3's views on the same build in 9 minutes
13 seconds on four threads, beside the release runs and CI. Both levels'
views come from release 1.3's final databases: the netlists hold the spares
in use on their new nets, and the lane's abstract is release 1.2's byte for
byte. Its check of the stand-alone SDCs failed on one of its 60 figures,
and the hand-off stopped before the checksum file:

.. code-block:: text

   lane_shift_FF          hold_wns        10.005       8.034   -1.971 FAIL
   FAIL  1 differences over 1.0 ps or faults

Under the mode SDC and under the written SDC, the path is the same, from
``csr_sel`` to ``u_regs.request_valid``; release 1.2's written SDC gave
10.54 ps there. The written SDC fixes the register that a port budget
counts from as the writer chose it at SS, where a session of the mode SDC
chooses it afresh at its own corner. The cause of the larger difference was
not traced further. The written SDC is the more pessimistic, so a chip-level
run with it would not pass a path that fails; the item stands in
``signoff/pending``. Every other figure agreed within 0.2 ps, the top's
exactly. The check's failing case did not run, since the make stopped at
the check.
