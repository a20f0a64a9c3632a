.. ============================================================================
.. top_grt_02.rst : top hold repair on the global routes
.. ============================================================================

===================================================
Run top_grt_02: hold repair took the increment path
===================================================

1. Cause
========

With the freed routing capacity of run top_grt_01, the top routed globally:
97 tracks over the held-back capacity on 92 gcell edges, all with free
tracks, the tightest spot at 128% of what detailed routing can fill near
(222.3, 175.6) um in the select band. After the tree every clock met, with
+95.0 ps on core_clk at SS.

The flow's repair on the global routes then fixed setup and hold in one
call. Setup went from -251.1 ps to +25.8 ps. Hold repair added 1,837 RVT
buffers, mostly into the lane select's leaf registers, resized 470 cells
and moved others to make room in the full strips, and the increment path
ended at -58.9 ps:

::

  339.5   g_slot[2].u_slot.g_bank[2].u_ram.u_macro/rclk
  579.3   rdata_out[42]                 239.8 ps clock to output
  684.0   max_length14761, 14762        two wire-length buffers, bank 2 to strip 1
 1136.6   five load_slew buffers        write data fanned out to four banks
 1186.8   g_slot[2].u_slot.g_bank[3].u_ram.u_macro/wdata_in[7]
  -58.9   slack (VIOLATED), SS

2. Fix
======

Repair on the global routes now runs in ``flow/scripts/grt_repair.tcl``:
setup, then hold with SLVT buffers, then setup again, inside one
incremental global route. The flow's own repair there is off.

3. Figures
==========

The figures of the run at SS, 5% OCV, hold at both corners, are given in
the following table.

==============================  ============  ==============
Figure                          Tree stage    Global route
==============================  ============  ==============
core_clk setup                  +95.0 ps      -58.9 ps
Worst hold                      +10.2 ps      +10.1 ps
Hold buffers                    1,015 SLVT    1,837 RVT more
Overflow, held-back capacity    n/a           97 tracks
==============================  ============  ==============

The slot's write data fans out to all four banks in two strips, and its
read data crosses a macro; the wire-length and slew buffers on this path
come from that structure (run top_grt_01).
