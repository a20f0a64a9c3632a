.. ============================================================================
.. metal_change_01.rst : release 1.3's metal-only change on both levels
.. ============================================================================

==================================================================
Run metal_change_01: release 1.3 laid into release 1.2 from spares
==================================================================

1. Stage
========

Release 1.3 maps its change onto unused spares of release 1.2's final lane
and top (*Redshank-ED Release Notes 1.3*, sections 2 and 3; *Redshank-ED
Sign-off Checks*, section 10). ``make metal-finish`` ran the patch and its
synthesis, the stage, the finish, the GDS merge and the lane's views on the
working build at commit e9b928d, whose stage inputs are those of commit
1cffef0, on 8 threads. The stage took 8 s at each level.

The top's change took four runs of the stage, each read at its worst paths.

* The first map cleared bit 0 of the answer register with an XOR and set
  bit 1 with a NOR and an inverter at the register's D pins. The group rule
  then took the group with the smallest reach where no near group kept 30
  um, group 23, 61 um off: setup missed by 79.8 ps at SS on both bits.
* The rule was changed to prefer timing: the group within 40 um with the
  smallest reach, group 08 at 24.7 um. Bit 1 was set with an XOR, one gate,
  and bit 0 cleared with an inverter and a NOR, whose path had 178 ps.
  Bit 1 still missed by 48.0 ps: its path ran through six hold buffers
  (about 155 ps at SS) and then the XOR.
* The XOR of bit 1 now takes the data after the third hold buffer, so that
  it and its wires stand in for the last three: setup +18.7 ps on bit 1,
  +70.5 ps on bit 0, hold +131.9 ps at FF, and no end missed.
* The same map from group 23, which keeps every register within 30 um of
  a complete group, missed setup by 51.0 ps on both bits. This run is the
  stage's bad input (``make metal-change-cases``).

2. Spares, pins and nets
========================

The stage's tables are ``runs/metal_map_lane.txt`` and
``runs/metal_map_top.txt``. The pieces and their groups are given in the
following table.

===== ======= ====== =================================== ===============================
Level Piece   Group  Spares                              Moved pins (old net)
===== ======= ====== =================================== ===============================
lane  trigger 10     spare_g10_nand2_0, _nor2_0,         ``_44327_/C`` (``_26692_``, the
                     _aoi211_0, _inv_x1_0                error compare)
lane  lane_id 18     spare_g18_xor2_0                    ``u_regs.csr_rdata[0]/D``
                                                         (``_07952_``)
top   id      08     spare_g08_nand2_0, _inv_x1_0,       ``u_top_regs.access_rdata[0]/D``
                     _xor2_0, _inv_x3_0, _nor2_0         (``eco_net_9559``),
                                                         ``u_top_regs.access_rdata[1]/D``
                                                         (``net25264``)
===== ======= ====== =================================== ===============================

The candidate groups of each piece, with their distance and the reach that
each would leave, are in the stage's report (``reports/5_4_metal.txt``). In
the lane, groups 11 and 16 were nearer (10.6 um and 10.1 um) but would have
left a register at 31.35 um and 30.89 um from a complete group. At the top
the groups within 40 um (00, 08, 02) would leave 44.55, 41.31 and 35.37 um;
the stage took 08 at 24.7 um, since 02 stands 40.6 um off.

The stage routed again the nets whose pins changed: 13 in the lane (5 new,
the 2 cut, 4 that gained a load and the 2 groups' tie nets) and 11 at the
top (5 new, 2 cut, 3 that gained a load and the tie net). The sign-off
command's frozen check counts 13 nets rerouted in the lane and 53 at the
top, where the router also took 42 neighbours up again. Equivalence proved
every register of both levels against release 1.3's synthesis. Four hold
buffers of the top's bit 1 (``hold25092``, ``hold25093``, ``hold25411``
after the tap) now drive nothing; they stay in place with their inputs
driven.

3. Layers
=========

The mask list compares release 1.2's and 1.3's GDS of each level in KLayout
(``runs/mask_list_lane.txt``, ``runs/mask_list_top.txt``):

.. code-block:: text

   lane  PASS  mask list: only metal and via layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   top   PASS  mask list: only metal and via layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Every base layer is unchanged, V0, LIG and LISD among them, and so are M1
as drawn, V7 and M8 at the top. The frozen check counts the new V1 vias on
M1, so the configurations keep V7 and M8 (top) as layers, and no routing
layer in the lane.

4. Timing
=========

The worst slack through each moved pin is given in the following table,
from the stage's report on the flow's constraints (SS slow, FF fast).

================================= ======= =========== =========== =========== ===========
Pin                               Corner  Setup 1.2   Setup 1.3   Hold 1.2    Hold 1.3
================================= ======= =========== =========== =========== ===========
lane ``_44327_/C``                slow    +375.1      +224.0      +143.1      +241.7
lane ``_44327_/C``                fast    +648.1      +574.7      +66.2       +116.3
lane ``u_regs.csr_rdata[0]/D``    slow    +236.3      +140.1      +247.2      +304.3
lane ``u_regs.csr_rdata[0]/D``    fast    +556.5      +508.0      +120.1      +148.0
top ``access_rdata[0]/D``         slow    +177.8      +70.5       +184.7      +254.0
top ``access_rdata[0]/D``         fast    +462.7      +404.9      +85.4       +127.8
top ``access_rdata[1]/D``         slow    +47.4       +18.7       +298.4      +260.2
top ``access_rdata[1]/D``         fast    +389.2      +378.4      +142.5      +131.9
================================= ======= =========== =========== =========== ===========

The sign-off command's worst slack by mode and corner, before (release
1.2's configurations, timing only, on the same build) and after (release
1.3's whole runs, both SIGNOFF PASS on the working build), is given in the
following tables, in ps. The worst paths lie away from the change, so the
figures are release 1.2's to 0.1 ps.

Lane:

======== ====== ========== ========== ========== ==========
Mode     Corner Setup 1.2  Setup 1.3  Hold 1.2   Hold 1.3
======== ====== ========== ========== ========== ==========
func_106 SS          +65.2      +65.2      +31.3      +31.3
func_106 TT         +263.4     +263.4      +18.3      +18.3
func_106 FF         +315.1     +315.1       +6.2       +6.2
func_53  SS         +160.5     +160.5      +31.3      +31.3
func_53  TT         +335.3     +335.3      +18.3      +18.3
func_53  FF         +353.4     +353.4       +4.9       +4.9
shift    SS        +4387.7    +4387.8      +28.0      +28.1
shift    TT        +4509.2    +4509.3      +13.1      +13.0
shift    FF        +4571.9    +4572.0       +6.7       +6.7
======== ====== ========== ========== ========== ==========

Top:

======== ====== ========== ========== ========== ==========
Mode     Corner Setup 1.2  Setup 1.3  Hold 1.2   Hold 1.3
======== ====== ========== ========== ========== ==========
func_106 SS          +19.8      +19.8      +39.5      +39.5
func_106 TT         +175.5     +175.5      +22.9      +22.9
func_106 FF         +252.1     +252.1      +11.3      +11.3
func_53  SS          +19.8      +19.8      +39.5      +39.5
func_53  TT         +175.5     +175.5      +22.9      +22.9
func_53  FF         +252.1     +252.1      +11.3      +11.3
shift    SS        +4155.2    +4155.2      +39.5      +39.5
shift    TT        +4325.0    +4325.0      +22.9      +22.9
shift    FF        +4414.8    +4414.8      +11.3      +11.3
======== ====== ========== ========== ========== ==========

5. Frozen check
===============

The frozen check of the sign-off command, on release 1.2's final DEFs:

.. code-block:: text

   redshank_lane_1_3  ports 0 changes, pins 0, pin_order 0, outline 0, base_layers 0, clock_tree 0
   redshank_lane_1_3  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
   redshank_1_3       ports 0 changes, pins 0, pin_order 0, outline 0, base_layers 0, clock_tree 0,
                      layer/V7 0, layer/M8 0
   redshank_1_3       cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 53

6. Own checks
=============

On the working build every own check of release 1.3 passed: the stage's
bad input, the spare check with the change's tables and its five bad
cases, the view comparison (pins and obstructions the same, 2.0 ps at most
on the listed arcs), the mask list and its two cases, flat timing with the
eight lanes (setup +15.1 ps, hold +0.8 ps, as release 1.2), the lane and
top clock trees, the routed layouts against the floorplan, scan shift
through every chain, the four-state reset, 20 rate switches in each of the
eight lanes with counts matching the model, and the trigger latency with a
loss of lock (4 word clocks), which fails on release 1.2's lane.

7. Pictures
===========

``runs/metal_lane.png`` and ``runs/metal_top.png`` show each level's
change area with the spares in use (group 0 colour), the cells whose pins
moved (group 1) and the new nets (group 2), other wires hidden
(``make metal-picture``).
