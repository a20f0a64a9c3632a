.. ============================================================================
.. lane_gp_01.rst : first synthesis and placement of the lane
.. ============================================================================

===========================
Run lane_gp_01: lane placed
===========================

1. Synthesis
============

The first synthesis of the full lane RTL gave the counts in the following
table (slow corner, registers kept, scan flops swapped after the floorplan).

=========================  ==========
Figure                     Value
=========================  ==========
Cells                      30,052
Registers                  7,361
Cell area                  4,493.5 um2
Cell area with scan flops  5,028.4 um2
SLVT share                 1.2%
=========================  ==========

The plan estimated 22,000 cells. The count is 37% higher, so the outline is
taller than the plan's 107 um.

2. Floorplan
============

The outline follows from the cell area with scan flops at 58% and from the
width that the top's macro row sets. The die is 49.572 x 185.220 um, the core
47.412 x 183.060 um. Of the 7,361 flops, 7,337 became scan flops and 24 stayed
plain (the clock switch's enable flops and the reset synchronizers, which have
an asynchronous clear).

3. Placement
============

The eight chains hold 917 or 918 flops each. The floorplan check passed 20 of
20 items. Timing after global placement, before repair, with ideal clocks, at
SS with 5% derate and the SDC's uncertainty, is in the following table.

=========  =========  ============  =================
Clock      Period     Worst slack   Share of period
=========  =========  ============  =================
rxclk_f    903.5 ps   -25.4 ps      -2.8%
core_clk   888.9 ps   106.8 ps      12.0%
axi_clk    1777.8 ps  273.6 ps      15.4%
rxclk_h    1807.0 ps  666.7 ps      36.9%
scan_clk   10000 ps   4517.4 ps     45.2%
=========  =========  ============  =================

Total negative slack is -85.4 ps, worst hold slack 15.3 ps and the final
placement overflow 0.0998.

4. Worst path
=============

The rxclk_f miss is one RTL path in the squares accumulator of level_stats:

::

  u_stats.g_class[11].u_squares.carry/CLK
  ... 20 cells, a chain of OR3 gates ...
  u_stats.g_class[11].u_squares.snapshot[47]/D      -25.4 ps (VIOLATED)

The upper half of the split accumulator takes its carry through a chain of
OR gates into the snapshot register, 747 ps of logic in one word clock. It is
an RTL path and is left to the RTL, since repair after placement has not run
yet and the flow does not hide it.

5. Open
=======

Four lane inputs have no input delay (axi_rst_n, core_rst_n, rx_rst_n,
test_mode). Repair, the clock tree and routing were not run.
