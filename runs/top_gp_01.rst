.. ============================================================================
.. top_gp_01.rst : first synthesis and placement of the top
.. ============================================================================

==========================
Run top_gp_01: top placed
==========================

1. Synthesis
============

The first synthesis of the top, with the lane as a black box, gave 11,739
cells. The RTL then shortened the slot increment path and the readout adder,
and the placed run took the netlist of that RTL, with the counts in the
following table.

==============================  ==========
Figure                          Value
==============================  ==========
Cells, first synthesis          11,739
Cells, placed netlist           12,465
Registers                       3,106
SRAM macros                     32
Lane instances                  8
Cell area without macros        1,728.2 um2
Cell area with scan flops       2,137.0 um2 (floorplan log)
SLVT share                      0.4%
==============================  ==========

2. Floorplan
============

The lanes are the 49.572 x 185.220 um outlines of run lane_gp_01. The core is
410.616 x 237.600 um, with the north strip at its 5 um least. At that size the
cells and SRAMs take 46.1% of the core less the lanes, under the planned 52%,
because the taller lanes set the die height. The 32 SRAMs stand in 16 pairs,
MY west and R0 east, with 8 um strips and 1 um between pairs. The M7
reservation is 39 blockages of 3.6 um on a 10.8 um pitch, 33.5% of the die
width.

3. Placement
============

Each of the eight chains passes the lanes from west to east with a lockup
latch behind each lane and returns through 387 or 388 top flops. The floorplan
check passed 39 of 39 items. Timing after global placement, before repair, with
ideal clocks and the lane's placed view, is in the following table.

===========  =========  ============  =================
Clock        Period     Worst slack   Share of period
===========  =========  ============  =================
core_clk     888.9 ps   14.9 ps       1.7%
axi_clk      1777.8 ps  369.0 ps      20.8%
rxclk_f_0    903.5 ps   349.8 ps      38.7%
rxclk_h_0    1807.0 ps  910.0 ps      50.4%
===========  =========  ============  =================

Worst hold slack is 39.9 ps and the final placement overflow 0.0995. The
core_clk path with least slack runs in the readout sum
(u_hist_readout.low[17] to u_hist_readout.sum[34]), not in a slot increment.

4. Open
=======

The lane's timing view has no checks on its reset and test_mode pins, and the
top SDC gives axi_rst_n, core_rst_n, rx_rst_n_0 to rx_rst_n_7 and test_mode no
input delay. The 32 endpoints at the lane pins are listed, not fatal, for the
top (PLACE_OPEN_ENDPOINTS). The lane view comes from the lane after global
placement, so every top figure that rests on it, and on the typical SRAM view,
is an estimate.
