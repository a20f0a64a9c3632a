.. ============================================================================
.. mutants_01.rst : first mutant runs of both benches
.. ============================================================================

=================================
Run mutants_01: first mutant runs
=================================

1. Runs
=======

The mutant check of sign-off was run on each level once every bench run
passed, with ``--only mutants`` and four cores. Both runs used the RTL and benches
of commit 7d54d5a. The results are given in the following table.

=======  ==============  ==============  =========  =======
Level    General draw    Control draw    Bars met   Time
=======  ==============  ==============  =========  =======
lane     26 of 30 (87%)  15 of 20 (75%)  yes        253 s
top      18 of 30 (60%)  14 of 20 (70%)  no         2,743 s
=======  ==============  ==============  =========  =======

The bars are 85% of the general draw and 70% of the control draw.

2. Survivors
============

The lane's nine survivors lie in the register decode of the snapshot words,
the test clock muxes (no run uses test_mode), the RX_RESET status, the
accumulators' carries and restarts, and the FIFO's reset exchange. One needs
more than 2^18 words and cannot be reached by a short run.

The top's draw covers the lane RTL too, because the lanes are simulated as
RTL under the top. Of its eighteen survivors, fifteen lie inside the lanes
(reference seeding, trigger threshold, register read mux, statistics, FIFO
pointer synchronizer and resets, control loads), which the top bench sees
only through the AXI port. The other three lie in the slot increment's carry
chain, the slot's nibble flags and the readout sum, whose upper bits no short
run sets.

::

  survivor 5 (all): rtl/top/hist_increment.sv:46: g_slot[4].u_slot.u_increment.value[21]
      stuck at 0 in 'nibble_carry & value[4*k] & value[4*k+1]'
  survivor 8 (all): rtl/top/hist_readout.sv:43: u_hist_readout.level1_carry[51] stuck at 0
  survivor 22 (all): rtl/lane/trigger.sv:22: bit 2 of '(level == 6'd0) ? 6'd1 : level'
      stuck at 0, in the logic of u_lane_3.u_trigger.threshold

3. Next
=======

Each survivor gets a better test in the bench, and the draw stays as it is.
The top's result is an open item of sign-off until its bars are met.
