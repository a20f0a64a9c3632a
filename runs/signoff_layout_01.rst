.. ============================================================================
.. signoff_layout_01.rst : first check of the routed layouts
.. ============================================================================

===============================================
Run signoff_layout_01: layouts against the plan
===============================================

1. Inputs
=========

``scripts/check_floorplan --routed`` was run on the lane's final DEF and on
the top's DEF after global routing (5_1_grt), the latest top layout at the
time. That DEF has the top's power grid and M7 reservation but no signal
wires yet. Each run took about 3 seconds.

2. Results
==========

The lane passed all ten checks. Its figures follow.

::

    ok    lane utilization 64.7% (58% at the floorplan, 68% at most placed)
    ok    lane SLVT cells 4.7%, 25% at most (1439 of 30778)
    10 passed, 0 failed

The top failed three of 24 checks. The lines of the report follow.

::

    ok    top utilization 57.8% of the core less the lanes (52% at the floorplan)
    FAIL  select band 10.01 um, 10 um at most
    ok    a third of M7 reserved by even full-height blockages (33.5%, pitch [10.8])
    ok    top SLVT cells 18.6%, 25% at most (8188 of 43995)
    ok    no cell on a lane or an SRAM (0)
    FAIL  channels between SRAMs and lanes 10.01 um at most, 10 um allowed (u_lane_0 to g_slot[0].u_slot.g_bank[0].u_ram.u_macro)
    ok    no signal wire in the M7 reservation (3462 M7 shapes, 0 in it)
    FAIL  no supply wire in the M7 reservation (92 in it: VDD VSS)

The select band between the lane row and the macro row is 10 nm wider than
the 10 um channel limit, and the placed check shows the same band.

The 92 supply shapes lie on 11 M7 straps of the top grid, given in the
following table. The grid's regular M7 straps on the 10.8 um pitch stand
clear of the bands, and these 11 lie off that pitch.

============= ========= ======================== =======================
Width (um)    Straps    Height (um)              Over
============= ========= ======================== =======================
0.544         9         175.7 to 219.6           macro row, north strip
0.160         2         1.6 to 176.4             lane row, at 206.3 um
============= ========= ======================== =======================

3. Bad input
============

A signal wire was added on M7 in the middle of the first reserved band
(``make layout-top-case``). The check then reported it, as the following
table shows.

======================= ====================== =============
DEF                     Signal shapes in bands Verdict
======================= ====================== =============
top, global route       0                      PASS
with the added wire     1 (net ``_00001_``)    FAIL
======================= ====================== =============

4. Not checked
==============

Signal wires of the top, which has not been routed. The chain trace is not
run on routed DEFs: on the routed lane it closes only five of the eight
chains, and the scan shift simulation traces the chains in the netlist.
