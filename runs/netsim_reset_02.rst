.. ============================================================================
.. netsim_reset_02.rst : reset check after forcing the mux select
.. ============================================================================

===================================================
Run netsim_reset_02: mux select forced from rxclk_f
===================================================

1. Cause
========

Run netsim_reset_01 found the lane netlists unknown after an all-X start.
The select of the glitch-free mux (``u_control.rate_applied``) is a word
clock flop, forced to 0 only after eight word clock edges in rx_rst_n, and
the word clock cannot run before the select is known. The kit's flop tables
give X on an edge from 0 to X, so the select, both enables, the word clock,
``err_trigger`` and ``smp_valid`` never became known.

2. Fix
======

The select toward the mux is now forced to rxclk_f by a chain of 16 flops
on the rxclk_f test mux output (``u_clock.u_rate_reset``, wrapper
``reset_delay``). The chain shifts in ones while rx_rst_n is asserted and is
cleared asynchronously while it is released, so its output rises 16 rxclk_f
edges (14.5 ns) into the reset and falls at the release. That is later than
the end of any switch in progress (8.13 ns). The mux takes
``rate_applied & ~rate_reset``. The output is held at 0 while ``test_mode``
is 1, as the reset synchronizers are. The chain starts known from all X
because rx_rst_n is asserted from time 0. Its flops have an asynchronous
clear, so the scan swap leaves them plain (7,451 scan flops as before, 40
plain flops where there were 24).

The word clock domain still clears ``rate_applied`` after eight word clock
edges in reset, so the select is 0 before the chain is cleared at the
release. Sections 3.1 and 6.7 of the specification give the sequence and
the new derivation of the 40 ns minimum (31.6 ns needed).

3. Results
==========

The reset bench on the synthesized netlist now gives the following lines.

::

  FIGURE word_clock_edges 446
  3372 checks, 0 mismatches
  BENCH PASS

A probe of the same run shows the sequence from all X: the chain output
rises at 13.73 ns, the enables are f 1 and h 0 at 19.61 ns,
``rate_applied`` is 0 at 27.29 ns, and rx_rst_n is released at 40 ns.

The results before and after the fix are given in the following table.
The placed netlist of the fix comes from a placement in a separate build
folder, since the project's own layout had not been run on the new RTL.

=======================================  =====================  =====================
Check                                    Before                 After
=======================================  =====================  =====================
netsim-reset-lane-rtl                    pass, 446 edges        pass, 446 edges
netsim-reset-lane-synth                  fail, 2,015 of 2,925   pass, 3,372 checks,
                                                                1.3 s
netsim-reset-lane-placed                 fail, 2,015 of 2,925   pass, 1.4 s
netsim-reset-case                        fails as it should     fails as it should,
                                                                58 csr_rdata checks
netsim-rate-lane-placed                  pass, 20 switches,     pass, 20 switches,
                                         451.754 ps             451.754 ps
rate bench on the synthesized netlist    not run                pass, 20 switches,
                                                                451.754 ps, also from
                                                                all X
netsim-rate-case                         fails as it should     fails as it should
lane and top benches                     19 of 19               19 of 19
synthesis cells, registers               25,029, 7,475          25,161, 7,491
synthesis worst slack (rxclk_f, axi)     42.9 ps, 78 ps         36.2 ps, 78 ps
equivalence after global placement       equivalent             equivalent, case
                                                                not equivalent
=======================================  =====================  =====================

A one-off bench outside the repository asserted rx_rst_n for 40 ns at 40
steps of 0.45 ns into a rate switch, in both directions, on the synthesized
netlist. The shortest phase at the mux output was 451.75 ps, the enables
were never on together, and at every release the select was 0 with the
enables f 1 and h 0. With a chain of two stages instead of 16 the same bench
found both enables on twice, so the chain length is what keeps a switch
from being reversed.

4. Not covered
==============

- The routed lane and the top netlists (``netsim-reset-lane-final``,
  ``netsim-reset-top-placed``, ``netsim-reset-top-final``), which need the
  layout to be run again on the new RTL.
- The crossing check of sign-off, which has no entry yet for the chain's
  asynchronous clear from rx_rst_n or for its output into the mux requests.
- Recovery and removal of the chain's clear in the layout.
