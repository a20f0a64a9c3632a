.. ============================================================================
.. netsim_scan_01.rst : first scan shift simulation at both levels
.. ============================================================================

=================================================
Run netsim_scan_01: scan shift through each chain
=================================================

1. Method
=========

``scripts/scan_chains`` traces each chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters, through
the lockup latches and down into each lane instance, and counts its flops
and inversions. It fails on a fork, a dead end, a chain that ends at another
port, or a scan flop on no chain. The chain lengths and output polarities go
to the bench as plusargs, so no length is written by hand.

``tests/netsim/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1,
the functional clocks low and every reset asserted, and shifts 192 bits into
all eight chains at once at 100 MHz: a walking one that starts at a
different place in each chain, its complement and 64 pseudo-random bits. Bit
t must leave ``scan_out[k]`` exactly ``length[k]`` cycles after it entered,
inverted when the chain has an odd number of flops. The cells are the kit's
models without delays, starting from X.

2. Results
==========

The results are given in the following table. The routed lane netlist is
the flow's own ``6_final.v``. At the top, the lane module is the routed lane
netlist, as in the top's layout.

=================================  ===========  ==================  ========  ==========
Netlist                            Chains       Flops per chain     Checks    Result
=================================  ===========  ==================  ========  ==========
lane, global placement             8            931 or 932          1,536     pass
lane, routed                       8            931 or 932          1,536     pass
top, global placement, routed      8            7,835 to 7,844      1,536     pass
lanes, 8 lockup latches each
top, routed                                                                   fail, no
                                                                              netlist
=================================  ===========  ==================  ========  ==========

The lane has 7,451 scan flops, all on its chains, with chains 2, 5 and 7
non-inverting. The top's chains hold 62,710 flops (eight lanes of 7,451 and
3,102 of the top's own), each chain passing one chain of every lane west to
east with a lockup latch behind each lane. The make targets took the wall
times in the following table, trace and simulation together.

=================================  ==============  ===========
Target                             Shift cycles    Wall time
=================================  ==============  ===========
netsim-scan-lane-placed            1,124           4.4 s
netsim-scan-lane-final             1,124           5.3 s
netsim-scan-top-placed             8,036           10.6 s
netsim-scan-case                   1,124           5.3 s
=================================  ==============  ===========

3. Failing case
===============

``make netsim-scan-case`` ties SE of the 501st scan flop of the placed lane
(``u_check.squares[78]``) low. The trace still finds eight whole chains,
since SI is untouched, and the bench then fails with 192 mismatches on the
chain that holds the flop, which takes its functional data while shifting.
A length one short in the plusargs of chain 3 gave 48 mismatches, and the
same cut in a top flop (``g_slot[0].u_slot.read_count[16]``) 192.

4. Not covered
==============

- The routed top, which does not exist yet, so ``make netsim-scan-top-final``
  fails.
- Shift timing. The cells have no delays, so hold on the chains and the
  lockup latches' timing are left to the shift mode of sign-off's timing.
- Capture (``scan_en`` 0 under ``test_mode`` 1) and any fault coverage.
- The flops that stay off the chains by design (the mux enables, their
  synchronizers and the reset synchronizers).
