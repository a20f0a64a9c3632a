.. ==========================================================================
.. release_notes_1_2.rst : release 1.2 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 1.2
===============================

1. Release
==========

Release 1.2 is the tape-out base of Redshank-ED. It keeps every function of
release 1.1 and adds two things to the layouts of both levels. Spare cells
stand in groups near every register, so that a fix found after tape-out can
be made in the metal layers alone. Release 1.1's run register
(``u_hist_ctrl.start_after_clear``) is now a scan flop on a chain, so its
stuck-at faults are covered by scan like those of every other register.

No RTL, bench or constraint changes. Release 1.2 is a change of the signed-off
layouts: release 1.0's final lane and release 1.1's final top, as make
rebuilds them. Every released cell keeps its place, and the lane keeps its
pins, abstract and port timing, so the top places release 1.2's lane where
it placed release 1.0's. The figures of this release come from the runs
named in section 5, made at commit a465075.

2. Spare plan
=============

*Redshank-ED Design Specification*, section 11, gives the kinds, the
contents of a group, the count and the spacing. The result is given in the
following table (run spare_change_01, inventories in ``runs/spares_lane.txt``
and ``runs/spares_top.txt``).

============================= ================= =================
Item                          Lane              Top
============================= ================= =================
groups                        22                35
cells a group                 12 gates, 2 ties  10 gates, 2 ties
spare cells                   308               420
spare gates (1% bar)          264 (252)         350 (126)
farthest register from a      26.8 um           27.3 um
complete group (30 um bar)
fill cells taken out          302               461
SLVT share                    20.4%             24.1%
============================= ================= =================

Each group holds a 2-input NAND and NOR, the level's most used AOI or OAI
form (AOI211 in the lane, OAI22 at the top), inverters of two strengths,
buffers of two strengths and a hold buffer, an XOR and a scan flop, all in
LVT but the RVT hold buffer, with a TIELO that ties every input and a TIEHI
for a change that needs a one. Spares are dont_touch and named
``spare_gNN_KIND_K``.

3. Metal-only changes
=====================

A later change on release 1.2 uses spares in place. It cuts the spare's
inputs off the group's tie net, connects them and the spare's output to the
logic, routes the changed nets and repairs timing with spares only. The
layers that may change are the metal layers and their vias, M1 to M6 in the
lane and M1 to M7 at the top with the M7 reservation kept. The cells, their
places and orientations, the fill and all below M1 stay. An unused spare
stays tied, and a spare that a change uses counts no longer toward its
group.

Such a change gets a sign-off configuration of its own, like release 1.2,
whose [frozen] table starts from release 1.2's final DEF of the level and
keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and ``base_layers``
(the same cells in the same places, fill included). Its goals bound the
cells added at 0 and the nets rerouted. A change that needs more logic than
a group holds, or a register where no spare flop is within reach, is not
metal-only and needs new base layers at that level.

4. Stage and goals
==================

The stage ``flow/scripts/spare_change.tcl`` runs on each level's released
final database (``make spare-finish``). It is described in *Redshank-ED
Sign-off Checks*, section 9. At the top it also swaps the run register for a
scan flop of the same name in the same place, since the fill beside it left
room for the wider cell, and stitches it between ``u_hist_ctrl.done`` and
``u_hist_ctrl.running``, both on core_clk. Chain 3 grows from 7,836 to
7,837 flops and now leaves inverted (*Redshank-ED Integration Notes*,
section 8).

The size of the change is given in the following table, as the sign-off
command's frozen check counts it. That check does not count a TIEHI spare,
whose output is open, so a group counts as 13 cells in the lane and 11 at
the top.

================ ========== ======== ===================================================
Figure           Goal       Result   Cells
================ ========== ======== ===================================================
lane, added      286 to 300 286      22 groups of 13 counted cells, and room for 14
                                     repair cells, a group's worth
lane, removed    0          0
lane, resized    0          0
lane, moved      0          0
top, added       385 to 399 385      35 groups of 11 counted cells, and room for 14
                                     repair cells
top, removed     0          0
top, resized     1          1        the run register, swapped for a scan flop
top, moved       0          0
================ ========== ======== ===================================================

No repair was needed. The lane's timing before and after the stage is the
same to 0.2 ps, and the top's to 0.1 ps (run spare_change_01).

5. Sign-off
===========

Each level of release 1.2 has its own configuration,
``signoff/redshank_lane_1_2.toml`` and ``signoff/redshank_1_2.toml``, with
the level's locked limits unchanged and a [frozen] table that starts from
the release it changes. The lane keeps ports, pins, pin order, outline,
placement and its clock trees, with the 22 spare flops, whose clocks are
tied, named under ``except``: the check counts every added flop as a change
of a tree. The top keeps ports, pins, pin order, outline and placement. Its
one changed start cell, the run register, keeps its name and place, which
the check counts as a resize that placement allows. It is bounded by the
goal on resized cells and named in the configuration's comments, since the
check refuses an ``except`` entry that matches no change. Equivalence takes release 1.0's lane synthesis
and release 1.1's top synthesis as its references, in the functional modes.

The runs are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
spare_change_01         the stage on release 1.0's lane and release 1.1's no violation
                        top, and the own checks on the result             left, every
                                                                          own check
                                                                          passes
signoff_clean_04        ``make signoff`` from a clean checkout: every     PASS for both,
                        level through release 1.2, the sign-off command   every own
                        on release 1.2's lane and top, and the own        check passes
                        checks on release 1.2's layouts
release_03              ``signoff run --release`` on release 1.2's lane   PASS at both
                        and top, on the clean build, and ``make handoff``
signoff_clean_04        ``make signoff-earlier`` on the same build:       PASS for all
                        releases 1.0 and 1.1 with their own checks        three, every
                                                                          own check
                                                                          passes
======================= ================================================= ==============

The equivalence and RTL checks prove every register of both levels equal to
its reference (7,491 in the lane, 3,176 at the top, the swapped run register
among them). The project's own checks ran on release 1.2's layouts: the
spare check of both levels, the comparison of the lane's views with release
1.0's, flat timing with the eight lanes, the clock trees, the routed
layouts against the floorplan, scan shift through every chain with the new
length, the four-state reset, rate switches in all eight lanes and the
trigger latency. Setup and hold slack, power (246.6 mW with the lanes) and
IR drop (1.43% on VDD, 1.65% on VSS) are release 1.1's. The core_clk tree's
latest arrival is the swapped register's, 386.4 ps against 385.2 ps (run
signoff_clean_04). The benches, coverage and mutants are release 1.1's,
since release 1.2 changes no RTL or bench: the top caught 26 of 30 mutants
of the general draw and 18 of 20 of the control draw.

6. Not checked
==============

* The spares have not been used by a change, so no metal-only change has
  been laid out or signed off on release 1.2.
* The scan capture mode and fault coverage were not simulated. Every chain
  of release 1.2's final netlists was shifted in a simulation without cell
  delays, the new flop included.
* The stage's flop swap at the top relies on free sites beside the old
  flop. Where there are none, the stage places the scan flop in the nearest
  free sites, which would move a released register.
* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
