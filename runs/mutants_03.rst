.. ============================================================================
.. mutants_03.rst : top mutant check after the faster top bench
.. ============================================================================

=============================================================
Run mutants_03: top mutant check after the faster top bench
=============================================================

1. Cause
========

The top's general draw stood at 25 of 30 (83%) against a bar of 85% (runs
mutants_02 and top_signoff_01). Survivor 9, the carry into bit 16 of the
readout's carry-save row of slots 0 to 2, needs one bin of those slots past
2^15 hits, so 32,768 words of one lane. The ten top runs already took 34 to
37 s of the 40 s that sign-off allows, and such a run would have taken
about 13 s more.

Timing the bench by phase showed where the time went. With all eight lanes
running at both rates a run took 0.44 s of CPU time per microsecond of
simulated time, and with no lane running 0.04 s. Each edge of the sixteen
word clocks starts a full evaluation of the design, whether the lane uses
that clock or not. The PHY model's park mechanism held the pins but left the
clock generators toggling behind them, which still cost 0.31 s per
microsecond.

2. Fix
======

The PHY model now stops a word clock after a whole low phase and starts it
again with a rising edge. The specification wants both clocks of a lane
running through every reset and rate switch, so each top run stops them only
between those: both clocks of a lane that the run does not use, and the
clock of the other rate on a lane that it uses. Lanes that a run does not
use are no longer locked in its set-up. The design and the draw are
unchanged, and the bench still reaches the design through its ports only.

run_limits now bins 33,000 words of an all-zero stream on lane 0, with the
other lanes stopped after 9,500 words, so every slot copy of one bin passes
2^15 hits and the window sum of about 264,000 is compared exactly with the
model. The workload runs take a full snapshot of lane 6 as well as lane 3,
which catches survivor 109 (bit 18 of SUM[7] in lane 6 toggling with every
word clock). The same commits add the exact checks of an access in each of
the first five axi_clk cycles after axi_rst_n.

3. Results
==========

The mutant check ran twice with ``--only mutants`` and four cores on the
RTL of commit bf6785a: with the bench of commit b95e603 in 1,230 s (run
folder h_top_bench/signoff_mut), and with the bench of commit 486beeb, which
adds the snapshot of lane 6, in 1,257 s (run folder h_top_bench/signoff_mut2).
The first run also failed the pending row of the top's mutants, under which
nothing failed any more. The second run gave these lines:

::

  pass all | 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
  pass control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  note: survivor 6 (all): rtl/top/hist_increment.sv:46: g_slot[4].u_slot.u_increment.value[21]
        stuck at 0 in 'nibble_carry & value[4*k] & value[4*k+1]'

The results before and after are given in the following table. The times
are CPU seconds of the ten top runs. The sign-off times of this run were
taken at load averages of about 5 (commit b95e603) and 14 (commit 486beeb),
and the local ones are medians of three runs back to back with the old bench.

====================== ============== ============== ===================
Figure                 mutants_02     mutants_03     Bar
====================== ============== ============== ===================
general draw           25 of 30 (83%) 26 of 30 (87%) 85%
control draw           16 of 20 (80%) 17 of 20 (85%) 70%
top runs, sign-off     37.7 s         15.2 to 19.6 s 40 s
top runs, local build  31.9 s         23.4 s
====================== ============== ============== ===================

The general draw's survivors are 6, 8, 30 and 31. Mutant 6 needs 2^22 hits
in one bin, 3.8 ms of one lane's traffic and about 570 s of simulation, and
the others change reset ordering or register values that no legal stimulus
reaches. The control draw's survivors are 95, 99 and 104. The verification
plan gives each survivor's reason.

4. Not checked
==============

No run reaches 2^22 hits in a bin, so the increment's carry into bit 22 and
the upper bits of every copy stay unchecked. The whole sign-off of the top
was not run again on this bench.
