.. ============================================================================
.. top_cts_01.rst : top tree with the SRAM clock pins held off
.. ============================================================================

==============================================
Run top_cts_01: SRAM clock pins off the tree
==============================================

1. Cause
========

The first top tree took the 64 SRAM clock pins off their nets before the
tree builder ran and put them back afterwards, to keep the builder from
gathering them into a macro tree with the lanes. In this design each SRAM
clock pin hangs on its own ``ICGx1`` gate, which then drove the 25 fF pin
with no buffer. The gate alone took 195 ps at SS, so every SRAM was clocked
about 320 ps after the slot registers.

::

  330.9   clkbuf_leaf_33__06132_/Y (BUFx12f_SL)
  526.2   g_slot[3].u_slot.g_bank[2].u_ram.u_read_gate.u_cell/GCLK (ICGx1_R)
  530.3   g_slot[3].u_slot.g_bank[2].u_ram.u_macro/rclk

Hold into the SRAMs, 55 ps by the view, then asked for 13,348 hold buffers
over the tree and global route stages, chains of up to 16 on one address
pin. They pushed setup on core_clk to -89.5 ps at SS and crowded the select
band, where global routing ended with 2,706 tracks of overflow.

2. Fix
======

The SRAM clock pins stay on their gates' nets. The macro tree of the
closing notes forms where SRAM pins sit on a root net beside the blocks;
here every pin is behind a clock gate, and the tree builder buffers each
gate's net and balances the gated branch against the registers. A trial
tree on the same placement clocked the SRAMs within the register spread
(``rclk`` at 392 ps, registers 326 ps to 404 ps at SS with the lanes'
internal latency).

3. Figures
==========

The figures of this run and of the trial tree are given in the following
table, at SS after repair unless marked.

==============================  ================  ================
Figure                          top_cts_01        trial tree
==============================  ================  ================
SRAM rclk, latest               714.1 ps          404.0 ps
core_clk setup, tree stage      -18.3 ps          +1.3 ps (next run)
core_clk setup, global route    -89.5 ps          not reached
Hold buffers                    13,348            1,266 (next run)
Global route overflow           2,706 tracks      see top_grt_01
==============================  ================  ================

The worst setup of the run, -171.7 ps, was a cross-rate bound of the flow
SDC on the trigger outputs, which run top_grt_01 describes. The lane views
came from run lane_route_01's flow on the working-tree RTL of that time.
