.. ============================================================================
.. netsim_reset_01.rst : first four-state reset check, RTL and netlists
.. ============================================================================

==================================================
Run netsim_reset_01: outputs known after reset
==================================================

1. Method
=========

``tests/netsim/lane_reset_tb.sv`` and ``tests/netsim/top_reset_tb.sv`` start
the design from all X, with every clock running and ``test_mode`` at 0.
core_rst_n and axi_rst_n are asserted for 24 ns and rx_rst_n for 40 ns,
their minimum lengths, all from time 0. From the last release on, for 400
ns, the benches check at every edge of the owning clock that no control
output is unknown: ``err_trigger``, ``smp_valid``, ``csr_ack``, ``csr_err``
and ``csr_rdata`` in the lane, and ``err_trigger`` and every AXI valid,
ready and response output at the top. They also check each lane's word
clock at the output of the rate mux's OR cell (``u_clock.u_switch.u_merge``)
at every change, and that its enables (the B pins of the two AND cells) are
on for rxclk_f and off for rxclk_h at every rxclk_f edge. One register read
(LANE_ID, or ID at the top) is made 100 ns after the release.

2. Results
==========

The results are given in the following table. The cells are the kit's
models without delays.

==================================  ======  ==========  ==================================
Design                              Result  Wall time   Outputs unknown after reset
==================================  ======  ==========  ==================================
lane RTL                            pass    0.7 s       none, 446 word clock edges
lane, synthesized                   fail    1.4 s       err_trigger, smp_valid, word
                                                        clock, both mux enables
lane, global placement              fail    1.9 s       the same
lane, routed                        fail    2.1 s       the same
top RTL                             pass    1.3 s       none
top, global placement, routed       fail    43.8 s      err_trigger[7:0], the word clock
lanes                                                   and the mux enables of all eight
                                                        lanes
top, routed                         fail                no netlist yet
==================================  ======  ==========  ==================================

The lane netlists fail alike. The bench's tally of the placed lane was:

::

  FAULT err_trigger unknown at 447 checks
  FAULT rate mux enables other than f 1 h 0 at 447 checks
  FAULT rate mux enables unknown at 447 checks
  FAULT smp_valid unknown at 450 checks
  FAULT word clock at the rate mux unknown at 223 checks
  BENCH FAIL 2015 mismatches

Every check of these outputs failed, so none of them became known. The
register bus outputs are known, and LANE_ID reads correctly, because the
axi_clk domain does not depend on the word clock. At the top, every AXI
output is known and ID reads 0x52530100.

3. Cause
========

The select of the glitch-free mux (``u_control.rate_applied``) is a flop on
the word clock. It is forced to 0 only after eight word clock edges in
rx_rst_n. The word clock is the OR of the two gated sources, and each gate's
enable follows the select through two synchronizer flops and the falling
edge enable flop, which have no reset. From all X the select is X, so both
enables become X within three source cycles, and the word clock is X while
either source clock is high. The flops on the word clock then see only edges
from 0 to X. The kit's flop table gives X on such an edge unless D already
equals the stored value, so the reset counter and the select never become
known, and neither does anything else on the word clock. The FIFO's read
side waits for the write side's reset flag, which is why ``smp_valid`` stays
X as well.

RTL flops load D on any rising edge, 0 to X included, so the reset counter
fills, the select is forced to 0 and the switch settles. The RTL results
therefore rest on how the simulator treats an unknown clock, and not on the
design.

The same lane bench on the placed netlist, less its tally of faults by
name, gave the same 2,015 mismatches and no word clock edge in Icarus
Verilog 13, with the specify blocks taken out of the cell models, so the
result does not depend on the simulator. On the synthesized netlist, the
bench passed when the lane ran in two states from a random start (446 word
clock edges). The rate and latency benches start
every flop at random for this reason (run netsim_rate_01).

4. Fix
======

None in this run. The netlist can leave X only if the select becomes known
without the word clock, for example by taking the forced select from a
counter on a clock that always runs during rx_rst_n (the rxclk_f test mux
output), while keeping the rule that no reset changes the select during a
switch.

Run netsim_reset_02 makes that change: a chain of 16 flops on rxclk_f forces
the select to rxclk_f during rx_rst_n. The synthesized lane and a placement
of it then pass, with 3,372 checks and no mismatch.

5. Failing case
===============

``make netsim-reset-case`` runs the lane RTL with a copy of
``rtl/lane/lane_regs.sv`` in which ``csr_rdata`` has no reset and no clear
between answers. The bench fails with ``csr_rdata`` unknown at 58 checks,
until the LANE_ID read loads it.

6. Not covered
==============

- The routed top, which does not exist yet.
- ``smp_data`` and ``scan_out``, which are data, and the outputs during
  the resets themselves.
- Resets released one at a time, or asserted later than time 0. The bench
  releases core_rst_n and axi_rst_n at 24 ns and rx_rst_n at 40 ns.
