.. ==========================================================================
.. release_notes_1_3.rst : release 1.3 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 1.3
===============================

1. Release
==========

Release 1.3 is the first metal-only change on the tape-out base, release
1.2. It changes function at both levels and keeps every base layer of
release 1.2: the same cells in the same places, fill and spares included.
Only metal and via layers change, and the change's logic is made from
release 1.2's spares alone.

* Lane trigger: with TRIG_EN = 1 and TRIG_LEVEL = 0, ``err_trigger`` is
  high for one word clock at each loss of lock, at the edge at which
  RELOCKS takes the increment, and no longer on errored words. TRIG_LEVEL 1
  keeps any error, and 2 to 63 are unchanged (*Redshank-ED Design
  Specification*, section 6.4).
* Identifiers: LANE_ID reads 0x4C4E0101 and ID 0x52530102, so that firmware
  can tell release 1.3 from earlier ones (*Redshank-ED Ports and
  Registers*, sections 6 and 7).

Firmware written for releases 1.0 to 1.2 that sets TRIG_LEVEL 0 for any
error gets no error pulse on release 1.3 and writes 1 instead. The design
review of the change lists this as an accepted risk (*Redshank-ED Design
Review*, section 4, finding L1).

Release 1.0's, 1.1's and 1.2's sources, scripts and layouts are unchanged
and make still builds them. The figures of this release come from the runs
named in section 7, made at commits 9f4ef4f and, for the lane's bench, e1cb81d.

2. Patch and benches
====================

The RTL, model and bench changes are ``eco/release_1_3.patch``, which make
applies to a copy of release 1.1's patched sources (``make metal-sources``).
The RTL change is four lines: the trigger flop takes the loss of lock in
place of the error compare where TRIG_LEVEL is 0, and the two identifier
constants change. No register is added, since the spare flops have no
reset. The synthesis of the patched sources at each level (``make
metal-synth``) is release 1.3's reference for equivalence.

The change was reviewed once, before the patch was written, from the
specification and the change alone; its seven findings were settled in the
specification and each is covered by a bench run (*Redshank-ED Design
Review*, section 4). The bench changes were written from the specification
by another author than the RTL's: three new lane runs, exact word by word,
the identifiers in every bench, and a loss of lock in the netlist latency
run (*Redshank-ED Verification Plan*, section 4.4).

3. Spare map
============

The change's logic is given by level in ``flow/lane/metal_map.tcl`` and
``flow/top/metal_map.tcl``, on the nets of release 1.2's final netlists.
The stage writes each level's table of spares used, moved pins and new
nets, committed as ``runs/metal_map_lane.txt`` and
``runs/metal_map_top.txt`` (``make metal-maps``). The map is given in the
following table.

====== ========= ============================== ==================================
Level  Group     Spares used                    Function
====== ========= ============================== ==================================
lane   10        NAND2, NOR2, AOI211, INVx1     TRIG_LEVEL = 0 from the threshold's
                                                decode, then level 0 ? relock :
                                                error compare into the trigger
                                                flop's AND3
lane   18        XOR2                           LANE_ID bit 0 set on a LANE_ID read
top    08        NAND2, INVx1, XOR2, INVx3,     ID load from the ID select and the
                 NOR2                           answer register's enable; bit 1
                                                set, bit 0 cleared
====== ========= ============================== ==================================

Each piece takes its spares from one group near the cells whose pins it
moves. In the lane, group 10 (32.8 um from the trigger flop's AND3) and
group 18 (29.8 um from the read data flop) are the nearest groups that
leave every register within 30 um of a complete group: the nearer groups
11 and 16 would have left a register at 31.35 um and 30.89 um. At the top
no group within 40 um of the answer register keeps that reach. Group 23,
61 um off, would have, but the change then missed setup at the answer
register by 51 ps at SS (the stage failed, and ``make metal-change-cases``
repeats that run as the stage's bad input). Group 08, 24.7 um off, leaves
the farthest register 41.31 um from a complete group, below the 30 um bar
of specification section 11. A later change at the top has 34 complete
groups left, none of them within 30 um of ``u_lane_bus.csr_sel[7]``, the
farthest register.

At the top the answer register's bit 1 had six hold buffers on its data
path, and the path has the least slack of the two bits. The XOR takes the
data after the third of them and drives the register, so that it and its
wires stand in for the other three, which are left driving nothing with
their inputs driven.

4. Mask list
============

``scripts/mask_list`` compares release 1.2's and 1.3's GDS of each level
layer by layer in KLayout (``make metal-masks``), and fails on any base
layer. The layers that differ are given in the following table (run
metal_change_01; lists in ``runs/mask_list_lane.txt`` and
``runs/mask_list_top.txt``).

====== ========================================== =============================
Level  Layers that differ                         Unchanged
====== ========================================== =============================
lane   M2 to M6, V1 to V5                         every base layer, M1
top    M2 to M7, V1 to V6                         every base layer, M1, V7, M8
====== ========================================== =============================

M1 keeps its drawn shapes in the GDS, since the new V1 vias land on the
cells' M1 pins, but the sign-off command's frozen check counts those vias on
M1, so M1 is not kept in [frozen]. The masks of the change are therefore V1
and M2 to M6 in the lane, and V1 and M2 to M7 at the top.

5. Goals
========

Each level's configuration keeps ports, pins, pin order, outline, base
layers and clock trees from release 1.2's final DEF, and at the top also
V7 and M8, which the change does not touch. The goals are given in the
following table, as the frozen check counts them.

================ ========== ======== ===================================================
Figure           Goal       Result   Derivation
================ ========== ======== ===================================================
cells added      0          0        a metal-only change
cells removed    0          0
cells resized    0          0
cells moved      0          0
lane, nets       26 at most 13       twice run metal_change_01's 13, every one a net
rerouted                             whose pins the change moved
top, nets        106 at     53       twice run metal_change_01's 53: 11 whose pins
rerouted         most                moved, 42 neighbours that the router took again
================ ========== ======== ===================================================

6. Spares left
==============

The spare check after the change (``make metal-check``) gives the figures
left beside the bars of specification section 11 in the following table.

============================= =================== ===================
Item                          Lane                Top
============================= =================== ===================
spare gates used              5                   5
unused spare gates (1% bar)   259 (252)           345 (126)
complete groups               20 of 22            34 of 35
farthest register from a      29.43 um            41.31 um, below
complete group (30 um bar)                        the bar
============================= =================== ===================

7. Sign-off
===========

Each level of release 1.3 has its own configuration,
``signoff/redshank_lane_1_3.toml`` and ``signoff/redshank_1_3.toml``, with
the level's locked limits unchanged, the synthesis of release 1.3's RTL as
the reference for equivalence, and the goals of section 5. The runs are
given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
metal_change_01         the stage on release 1.2's lane and top, and the  no violation
                        own checks on the result, on the working build    left, every
                                                                          own check
                                                                          passes
signoff_clean_05        ``make signoff`` from a clean checkout (1cffef0): PASS for both,
                        every level through release 1.3, the sign-off     every own
                        command on release 1.3's lane and top, and the    check passes
                        own checks on release 1.3's layouts; again at
                        9f4ef4f once the top's record rows were
                        committed, and the lane at e1cb81d
release_04              ``signoff run --release`` on release 1.3's lane   PASS at both;
                        and top, on the clean build, and ``make handoff`` the hand-off's
                                                                          SDC check
                                                                          fails
======================= ================================================= ==============

``make handoff`` built every view of release 1.3, but its own check of the
stand-alone SDCs failed on one figure: the lane's shift SDC gives 8.03 ps
of hold at FF on the path from ``csr_sel`` to ``u_regs.request_valid``,
where the mode SDC gives 10.01 ps, 1.97 ps apart against the check's 1.0
ps (release 1.2: within 0.5 ps). The written SDC is the more pessimistic.
The hand-off folder is therefore left without its checksum file, and the
item stands in ``signoff/pending``.

The equivalence check proves every register of both levels equal to the
synthesis of release 1.3's RTL (7,491 in the lane, 3,176 at the top) in
the functional modes. Setup and hold slack are release 1.2's at every
mode and corner but a few tenths of a ps, since the changed paths keep
slack (lane: the trigger path +224.0 ps and the read data path +140.1 ps of
setup at SS on the flow's constraints; top: the answer register's bits
+70.5 ps and +18.7 ps), and flat timing is +15.1 ps of setup and +0.8 ps of
hold, as before (run metal_change_01). The lane's benches, coverage and
mutants run on release 1.3's RTL: 28 of 30 mutants of the general draw and
16 of 20 of the control draw are caught, the latter after the workload run
was given a read of every snapshot word before its first command
(*Redshank-ED Verification Plan*, section 8.4). The top's draw is release
1.1's, 26 of 30 and 18 of 20. No survivor lies on a line that the change
touches.

8. Not checked
==============

* Loads reach the receive side at a word that the bench measures from
  behaviour; the specification gives no delay from the write to the load,
  so a shift of every load by one word would not be seen (*Redshank-ED
  Verification Plan*, section 4.4).
* The top's spare reach is 41.31 um after the change, over the 30 um bar of
  the base.
* The hand-off's SDC check fails on the lane's shift SDC at FF by 0.97 ps
  over its tolerance (section 7); its cause was not traced further.
* ``make signoff-earlier``, which now signs off releases 1.0 to 1.2, was
  not run on release 1.3's build; those releases last passed in run
  signoff_clean_04.
* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
