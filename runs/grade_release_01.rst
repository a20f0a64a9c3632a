.. ============================================================================
.. grade_release_01.rst : release 3.0's release run and hand-off, trial
.. ============================================================================

==================================================================
Run grade_release_01: release 3.0's lane release run and hand-off
==================================================================

On the working build of run grade_signoff_01 the lane's release run was
made and ``make handoff`` built release 3.0's views, as a trial ahead of the
release run from a clean build, which has not been made.

``signoff run signoff/redshank_lane_3_0.toml --release`` gave SIGNOFF PASS
with 29 checks, the record check now comparing the run's 18 figures with
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS redshank_lane_3_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run was not made, since its open item fails the release
bars (*Redshank-ED Release Notes 3.0*, section 7).

``make handoff`` wrote the 22 files of release 3.0 with ``SHA256SUMS``:
GDS, LEF, netlists with and without supply pins, SPEF, the timing views of
both levels at SS, TT and FF, and the stand-alone SDC of func_112, func_56
and shift at both levels. The SDC check read each written SDC alone on the
hand-off netlist and SPEF and compared its slack with that of the mode SDC
it came from, in every mode at SS and FF: no difference exceeded 1.0 ps,
the largest being 0.313 ps of setup in the lane's func_112 and func_56 at
FF. The check's failing case, the lane's func_112 SDC without rxclk_f,
failed on five figures, as it must.

.. code-block:: text

   PASS  0 differences over 1.0 ps or faults
   lane_func_112_SS       clocks           4.000       3.000   -1.000 FAIL
   SDC check rejects the lane's func_112 SDC without rxclk_f

The hand-off first ran the top's spare stage again, since a comment in
its settings had changed after the sign-off runs. The top's final layout
gave the same sign-off figures afterwards (die and core area, cell area
3,967.1 um2 and wire length 468,556 um; placement, routing and frozen
checks passed).
