.. ============================================================================
.. signoff_clean_02.rst : make signoff from a clean checkout, passing
.. ============================================================================

==========================================================
Run signoff_clean_02: make signoff from a clean checkout
==========================================================

``make signoff`` ran again in a fresh clone, of commit 2a91947, with an
empty ``build/``, on the default 8 threads. It took 66 minutes, beside the
release runs and CI on the same machine. The layouts came out byte for byte
as in run signoff_clean_01, and the top's record now holds its power with
the lanes counted (run signoff_clean_01). Both levels passed and every step
of the project's own checks passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  finish-top
   PASS  signoff-lane
   PASS  signoff-top
   PASS  flat-timing
   PASS  lane-clocks
   PASS  layout-lane
   PASS  layout-top
   PASS  netsim
   PASS  netsim-rate-top

The figures equal those of run signoff_clean_01, section 2, and the record
check of the top passed its 18 figures within 2%. ``signoff/pending`` was
empty.

In the same hour CI (``.ci/run``) passed from a clean clone of commit
d64b460 with an empty home folder in 17 minutes, with the top's function
checks (lock, design, bench, coverage and mutants, 1,027 s) the longest
step.
