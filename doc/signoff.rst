.. ==========================================================================
.. signoff.rst : sign-off run and the project's own checks
.. ==========================================================================

==============================
Redshank-ED Sign-off Checks
==============================

1. Design
=========

Redshank-ED is signed off at two levels, the lane partition
``redshank_lane`` and the top ``redshank``, which holds eight copies of the
routed lane. Each release after 1.0 is a change of the routed layouts with
a sign-off configuration of its own, which includes the level's locked
limits, a [frozen] table that starts from the release it changes, and the
goals of the change. Release 1.1 (``signoff/redshank_eco.toml``) changes
release 1.0's top. Release 1.2 adds spare cells to release 1.0's lane and
release 1.1's top, and swaps release 1.1's run register for a scan flop
(``signoff/redshank_lane_1_2.toml``, ``signoff/redshank_1_2.toml``).
Release 1.3 changes function at both levels in the metal layers alone,
with spares of release 1.2 (``signoff/redshank_lane_1_3.toml``,
``signoff/redshank_1_3.toml``).

``make signoff`` builds every level from its sources to GDS through the
stage targets, releases 1.1 to 1.3 included, runs the sign-off command on
release 1.3's lane and top, and runs the checks of this document on
release 1.3's layouts. The lane's sign-off runs while the tops are laid
out, because the top's check of levels needs the lane's whole run with
SIGNOFF PASS. The top's sign-off then runs beside the checks of this
document. ``make signoff-earlier`` signs off releases 1.0, 1.1 and 1.2 in
the same way on the layouts that make rebuilds. Every step runs even when
an earlier one fails, and a summary lists each step as PASS or FAIL. A
release is signed off when each of its configurations gives SIGNOFF PASS
and every step passes. Open items stand in ``signoff/pending``.

The steps of ``make signoff`` are listed in the following table, in the
order in which they run.

==================== ======================================================== ==========================
Step                 Content                                                  Output folder
==================== ======================================================== ==========================
signoff-lane-1-3     sign-off command on release 1.3's lane, whole, beside    signoff/redshank_lane_1_3
                     the top's layout
signoff-top-1-3      sign-off command on release 1.3's top, whole, after the  signoff/redshank_1_3
                     lane
metal-change-cases   the top's change stage with its spares taken from a      metal_case
                     group 61 um off, which must fail on setup
metal-check          spare check of both levels with the change's tables,     signoff/checks_metal
                     figures left beside the bars
metal-check-cases    the spare check on a spare in use but not listed, a      signoff/cases/
                     wrong pin, a line for an unused spare and an untied      metal_spares
                     input
metal-views          release 1.3's lane abstract and views against release    signoff/checks_metal
                     1.2's, changed arcs listed
metal-masks          mask list of both levels, release 1.2's GDS against      signoff/checks_metal/
                     release 1.3's                                            masks
metal-masks-cases    the mask list on a shape added on a base layer and on    signoff/checks_metal/
                     M3                                                       masks/cases
metal-flat-timing    eight routed lanes under the routed top, setup and       signoff/checks_metal/flat
                     hold, core_clk and axi_clk trees
metal-lane-clocks    lane word clock trees from the lane's pins               signoff/checks_metal/
                                                                              lane_clocks
metal-layout-lane    routed lane DEF against the floorplan                    (printed)
metal-layout-top     routed top DEF against the floorplan                     (printed)
metal-netsim-scan    scan shift through every chain of the lane and of the    netsim_metal
                     top with the eight lanes, spare flops on no chain
metal-netsim-reset   four-state reset of the lane and of the top, with the    netsim_metal
                     benches of the patched sources
metal-netsim-        rate switches in all eight lanes of the routed top,      netsim_metal
rate-top             counts read through the AXI port against the model
metal-netsim-        trigger latency of the routed lane, a loss of lock at    netsim_metal
latency              TRIG_LEVEL 0 included
metal-netsim-        the latency run on release 1.2's lane, which must fail   netsim_metal
latency-case
==================== ======================================================== ==========================

The steps of ``make signoff-earlier`` are those of releases 1.0 and 1.1,
listed in the following table, and then the sign-off of release 1.2's lane
and top (``signoff-lane-1-2``, ``signoff-top-1-2``) with release 1.2's own
checks (``spare-check`` to ``spare-netsim-latency``, section 9).

=============== ============================================================= ==================
Step            Content                                                       Output folder
=============== ============================================================= ==================
signoff-lane    sign-off command on release 1.0's lane, whole                 signoff/redshank_lane
signoff-top     sign-off command on release 1.0's top, whole, after the lane  signoff/redshank
signoff-eco     sign-off command on release 1.1's top, whole, after the top   signoff/redshank_eco
flat-timing     eight routed lanes under the routed top, setup and hold,      signoff/checks/flat
                core_clk and axi_clk trees
lane-clocks     lane word clock trees from the lane's pins                    signoff/checks/lane_clocks
layout-lane     routed lane DEF against the floorplan                         (printed)
layout-top      routed top DEF against the floorplan                          (printed)
netsim          scan shift, reset, rate switch and trigger latency netlist    netsim
                simulations (*Redshank-ED Verification Plan*, section 10)
netsim-rate-top rate switches in all eight lanes of the routed top            netsim
eco-flat-timing flat timing of release 1.1's top with the eight lanes         signoff/checks_eco/flat
eco-layout-top  release 1.1's routed top against the floorplan                (printed)
eco-netsim-scan scan shift through every chain of release 1.1's top           netsim_eco
eco-netsim-     four-state reset of release 1.1's top, with the bench of the  netsim_eco
reset           patched sources, which reads the new ID
eco-netsim-     rate switches in all eight lanes of release 1.1's top         netsim_eco
rate-top
eco-netsim-     trigger latency of the lane, which release 1.1 does not       netsim_eco
latency         change
=============== ============================================================= ==================

The folders lie under ``build/``. The sign-off command runs with ``-j 8``
and the checks of this document on four threads. Each timer session of the
flat timing takes about 4 GB and 5 minutes, or 1 GB and half a minute for
the lane alone, and four run at a time.

2. Flat timing
==============

The routed top netlist is linked with eight copies of the routed lane netlist,
and each copy takes the lane's extracted parasitics under its instance path
(``read_spef -path u_lane_k``). Each mode (func_106, func_53, shift) is timed
at the slow corner (SS) and the fast corner (FF) in a session of its own. The
SRAM's typical view stands in at both corners, with the doubled derate of the
top's constraints.

Each session reads the top's mode SDC, with its clocks, uncertainty, derates
and port budgets, and then ``constraints/top/flat.sdc``, which restates the
lane's own rules under the top's clock names. The mode SDCs cut arcs of the
lane's timing view on the lane instances, which are hierarchical in a flat
netlist. Those cuts are dropped, and the case analysis on each lane's rate
mux enables (``u_lane_k/u_clock.u_switch.u_gate_f/B`` and ``u_gate_h/B``)
selects the rate in their place, as in the lane's own mode SDCs.

The check fails on negative setup or hold slack (recovery and removal
included) in any session, and on a session that left no complete result. Its
table gives the worst slack, the total negative slack and the number of
failing endpoints of each mode, corner and check. The worst paths of each
group are kept beside it.

3. Clock trees
==============

Latency is measured at each register clock pin as the late arrival of the
rising transition, less the arrival at the clock's source pin, with the
derates of the mode SDC. Skew is the spread of these latencies over the
registers of one clock. SRAM macros and clock gates are not counted as
registers. The limits are those of *Redshank-ED Design Specification*,
section 9.4, and are given in the following table.

============== ========= ====== ===================== ====================================
Clock          Latency   Skew   Source                Registers
============== ========= ====== ===================== ====================================
rxclk_f        350 ps    80 ps  lane pin ``rxclk_f``  lane registers behind the rate mux,
                                                      func_106
rxclk_h        350 ps    80 ps  lane pin ``rxclk_h``  the same, func_53
core_clk       595 ps    100 ps block port            every register in top and lanes
axi_clk        595 ps    100 ps block port            every register in top and lanes
============== ========= ====== ===================== ====================================

The word clocks are measured on the routed lane alone with its parasitics and
the lane's mode SDCs. The rate mux's own flops are clocked ahead of the mux
and are left out. The core clocks are measured in the flat timing sessions.
Each mode is measured at SS and FF.

Where an SDC sets ``set_max_transition -clock_path``, the slew at every pin of
that clock's tree (buffers, gates, muxes and register clock pins) is held to
it at each corner and mode. No SDC of the project sets such a limit at
present, so this part reports nothing.

4. Routed layouts
=================

``scripts/check_floorplan --routed`` reads a final DEF with the kit's
technology and cell LEFs, the SRAM LEF and the lane LEF. It keeps the checks
of the placed layout (utilization, lanes, macro pairs, strip taps, pin sides,
routing layers) and adds the routed ones. The chain trace is left to the
scan shift simulation. The checks are given in the following table.

=============================== ======================================= ==================
Check                           Limit                                   Specification
=============================== ======================================= ==================
lane utilization                cells over core, 55% to 68%             section 10.2
top utilization                 cells and SRAMs over the core less the  section 10.2
                                lane outlines, 48% to 62%
SLVT cells                      25% at most of each level's cells       section 9.5
channels between SRAMs and      10 um at most, nothing between          section 10.1
lane outlines
cells on a lane or an SRAM      none                                    section 10.1
pin sides and lane order        as placed by the pin scripts            section 10.3
M7 reservation                  a third of the die width in even,       section 10.3
                                full-height bands, no signal or supply
                                wire in them
=============================== ======================================= ==================

5. Other targets
================

The trigger latency (five word clocks) is checked by the benches on the RTL
and, through the sign-off command's gate simulation, on the final netlists.
The sign-off configurations hold the figure ``bench_max_lane_trigger_latency``
to at most 5 as a goal. The netlist simulation of section 10 of the
verification plan checks it again on the placed and routed lane at both
rates. The IR drop limit of 3% is shared as 1.0% for the lane and 2.0% for
the top, which the sign-off command judges at each level.

6. Bad inputs
=============

Each check is seen to fail on a bad input. The cases lie in ``tests/cases``,
and each make target passes only when the check fails on its case. They are
listed in the following table. ``make signoff-cases`` runs them all.

===================== ================================================== ====================
Check                 Bad input                                          Target
===================== ================================================== ====================
flat timing           lane parasitics read with ten times their          flat-timing-case
                      capacitance (``flat_timing/scale_capacitance``)
word clock tree       lane tree built of RVT buffers                     lane-clocks-case
                      (``clock_trees/rvt_clock_buffers``)
clock slew            a 5 ps clock slew limit on rxclk_f                 clock-slew-case
                      (``clock_trees/clock_slew_limit.sdc``)
routed top layout     a signal wire on a reserved M7 band                layout-top-case
                      (``check_floorplan/wire_in_reservation``)
spare groups          group 00 without its scan flop, a spare input      spare-check-cases
                      off its tie, every group moved onto group 00
                      (``check_spares/drop_kind``, ``untie_input``,
                      ``far_register``)
lane views            a pin moved by 0.144 um, an arc 1 ps slower        spare-views-cases
                      (``compare_views/move_pin``, ``slow_arc``)
spare flops off the   the lane's capture flops taken as spares, which    spare-scan-case
chains                are on chains
metal change stage    the top's change from a group 61 um off, which     metal-change-cases
                      misses setup by about 50 ps
spare check after a   a spare in use not in the table, a table pin on    metal-check-cases
change                another net, a table line for an unused spare, an
                      unused spare with an untied input
                      (``check_spares/used_spare``, ``unlisted_spare``,
                      ``untie_input``)
mask list             one shape added on the gate layer, and one on M3,  metal-masks-cases
                      which must pass and be named
                      (``mask_list/base_shape``, ``metal_shape``)
loss-of-lock latency  release 1.2's lane, which fires on each bad word   metal-netsim-latency-case
===================== ================================================== ====================

7. Results
==========

The checks were last run on the final layouts: the routed lane of run
lane_route_04 and the routed top of run top_pdn_01. The results are given in
the following table. The first results, on the top after global routing,
are in runs signoff_flat_01, signoff_clocks_01 and signoff_layout_01.

=================== ================================================= ===================
Check               Result                                            Run
=================== ================================================= ===================
flat timing         setup and hold met in every mode at SS and FF     signoff_checks_02
                    (worst setup +32.9 ps, worst hold +0.9 ps)
core_clk, axi_clk   308.1 ps and 299.6 ps at SS, skew 31.9 ps and     signoff_checks_02
                    15.9 ps (limits 595 ps and 100 ps)
lane word clocks    337.4 ps (rxclk_f) and 340.7 ps (rxclk_h) at SS,  signoff_checks_02
                    skew 15.0 ps (limits 350 ps and 80 ps)
routed lane layout  10 of 10 items passed                             signoff_checks_02
routed top layout   24 of 24 items passed, M7 reservation kept        signoff_checks_02
bad inputs          each check failed on its case                     the runs that added
                                                                      them
=================== ================================================= ===================

The sign-off command ran whole on both levels: the lane passed (run
lane_signoff_01), and the top's open items are listed in its run record
(run top_signoff_01).

8. ECO stage
============

Every fix after detailed routing is made by the stage ``eco``, which runs at
both levels between ``route`` and ``finish`` (``make eco-lane``, ``make
eco-top``). The route stage ends with the router's database,
``5_3_fillcell.odb``, and the ECO stage writes ``5_route.odb``, which the
finish stage reads. Both are kept, with their DEFs in ``def/``, so that they
can be compared. The stage's key covers ``flow/scripts/eco.tcl``, the
routing layer setup, the tools' ECO hook, the level's waiver file and the
ECO section of the flow settings, so a change there reruns eco, finish and
(for the lane) views.

The stage extracts the routed wires with the flow's rules, reads them at
both corners, reads the flow constraints again on the built tree and checks
the items in the following table. The log (``logs/5_4_eco.log``) and
``reports/5_4_eco.txt`` give the figures before and, after a repair, after
the ECO.

======================= ================================================ ========================
Item                    Violation                                        Repair
======================= ================================================ ========================
setup, per corner       an endpoint with negative slack at SS or FF      cell sizing
hold, per corner        an endpoint with negative slack at SS or FF      SLVT hold buffers, sizing
max slew                a pin over the Liberty or SDC limit              none
max capacitance         a pin over the Liberty or SDC limit              none
max fanout              a pin over the Liberty or SDC limit              none
======================= ================================================ ========================

A database without violations is copied unchanged, and the log says "eco: no
violation, database unchanged". Otherwise only the failing side is repaired,
with the margins and hold cells of the clock tree stage (10 ps), and setup is
repaired again where hold buffers broke it. The fillers are removed, the
cells that the repair left unchanged are locked through detailed placement,
and every net whose pins or cells changed loses its wires. Incremental global
routing and detailed routing then route those nets again, at the top with
the SRAM pin edges blocked as in the route stage. The fillers are placed
again and the items are checked once more.

The stage fails while any violation is left, unless
``flow/<level>/eco_waivers.txt`` lists it. Each line of that file gives the
check (setup, hold, slew, capacitance or fanout), the corner (slow, fast or
``-``), a glob pattern of the pin and the reason. A line without a reason
fails the stage. No level has a waiver file.

Run eco_01 gives the results on the routed lane and top, and on three test
databases with setup and hold violations. Both routed databases passed
unchanged. Two test databases were repaired in full, and one ended with one
setup endpoint at -3.2 ps, on which the stage failed as it must. Slew,
capacitance and fanout violations are reported but not repaired, and no
test database had one. The test databases were made by a script in the
build folder, so the failing case has no target under section 6.

9. Spare stage
==============

Release 1.2's stage ``spare_change.tcl`` (``make spare-lane``, ``make
spare-top``) takes a level's released final database as its start,
``5_0_start.odb``, and writes ``5_route.odb``, which the finish stage
reads as for the other releases. It plans the spare groups of
specification section 11 from the registers, places each group's cells in
free sites found from the fill, takes out only the fill under them and
closes the gaps with smaller fill. At the top it also swaps
``u_hist_ctrl.start_after_clear`` for a scan flop of the same name and
place and stitches it into the nearest chain segment on core_clk. The tie
nets and the nets of the swapped register are routed incrementally, at the
top with the SRAM pin edges blocked, and timing is repaired in the same
stage at the ends that miss, as in section 8. The stage fails on a
violation left after repair, on a routing violation, and on a register
farther than 30 um from every group. ``reports/5_4_spare.txt`` and
``reports/5_4_spare_cells.txt`` give the timing before and after and every
added, removed, resized or moved cell.

Three checks of their own judge the result. The spare check
(``scripts/check_spares``) reads a level's final DEF and fails on a group
without one of its kinds, on fewer spare gates than 1% of the level's
cells of synthesis, on a register farther than 30 um from every cell of a
complete group, on a spare input not tied through a tie cell, and on a tie
net that feeds anything but spare inputs. It writes the inventory of the
groups, which ``make spare-inventory`` copies to ``runs/``. The view
comparison (``scripts/compare_views``) holds release 1.2's lane abstract to
release 1.0's byte for byte, comments aside, and each timing arc of its
three Liberty views to within 0.5 ps and each pin capacitance to within
0.1 fF of release 1.0's, reading the new tables at the released tables'
points. The chain trace (``scripts/scan_chains --spares``) fails where a
spare flop is on a chain.

10. Metal-only stage
====================

Release 1.3's stage ``metal_change.tcl`` (``make metal-lane``, ``make
metal-top``) takes a level's release 1.2 final database as its start and
writes ``5_route.odb`` for the finish stage. Its procedures of extraction,
timing, cell and net states and incremental routing stand in
``flow/scripts/change_procs.tcl``, which later stages share; the stage
scripts of releases 1.1 and 1.2 keep their own copies. The change's logic
is given per level in ``flow/<level>/metal_map.tcl`` as pieces, each a few
gates of spare kinds with the nets that their pins take, and the pins of
released cells that move to the new nets. Nets are named as in release
1.2's final netlist, which make rebuilds the same, and the equivalence
check against release 1.3's synthesis proves the map.

Each piece takes its spares from one group. Among the groups within 40 um
of the cells whose pins it moves (``METAL_NEAR``), the stage takes the
nearest that leaves every register within 30 um of a complete group; where
none does, the one within 40 um that leaves the smallest worst reach.
``reports/5_4_metal.txt`` lists every candidate with its distance and the
reach it would leave. Every reference is read before any pin moves. A
spare's inputs leave the group's tie net, its output takes a new net
``metal_<name>``, and the moved pins leave their old nets, whose other
pins stay as they were. The dont_touch marks of the spares and their tie
nets come off for the move and go back on. Only the nets whose pins
changed lose their wires and are routed again, with the SRAM pin edges
blocked as in section 8. No cell is added, removed, resized or moved, and
the fill stays: the stage compares every cell, fill included, with the
start and fails on any difference.

Timing is checked at both corners after the routing. An end that misses
hold takes the nearest unused hold buffer of a group ahead of its pin, and
its nets are routed again, for two rounds at most. A setup miss cannot be
mended from spares and routing here, so the stage fails, as it does on a
routing violation. The stage writes the change's table,
``reports/5_4_metal_map.txt``: each spare in use with its group, kind,
master and every pin's net, each moved pin with its old and new net, and
each new net with its driver and loads. ``make metal-maps`` copies the
tables to ``runs/``.

The spare check (``scripts/check_spares --table``) reads the table with
the level's final DEF. It fails on a spare in use that the table does not
list or lists with another pin, on a table line for a spare not in use, on
a used gate with an open input or output, and on an untied input of an
unused spare. It gives the unused spare gates, the complete groups and the
worst register distance to a complete group as figures beside the bars of
specification section 11 (1%, 30 um), marked where the change took a level
below one, and does not fail on them. The view comparison holds the lane's
abstract to release 1.2's byte for byte and lists each arc and pin
capacitance of the three timing views that moved by more than 0.5 ps or
0.1 fF; it fails beyond 5 ps or 1 fF, where the top's budgets would need
another look, and the top is timed with release 1.3's views. The mask list
(``scripts/mask_list``) compares the two releases' GDS layer by layer in
KLayout, flattened under the level's top cell, and lists the layers that
differ. Metal layers M1 to M9 and via layers V1 to V9 may differ; any other
layer, V0, LIG and LISD among them, is a base layer and fails the list.

11. Release 2.0
===============

Release 2.0's levels are laid out by the stages of release 1.0 in a make
of their own (``power.mk``), with the lane's die held at release 1.3's
height. Its spare stage ``spare_place.tcl`` lays spares into each level's
final database as release 1.2's stage did, with the procedures of free
sites, group placement, reach and placement rounds now in
``change_procs.tcl`` beside those that release 1.3's stage uses. Unlike
release 1.2's stage it swaps no register, takes the fill out before timing
repair so that hold cells find room, and keeps every released cell locked
through repair; it fails if a released cell changes row, orientation, or
place without a change of footprint.

The own checks of release 1.3 run on release 2.0's final lane and top
(``POWER_STEPS`` in ``power.mk``): flat timing, the core and lane clock
trees, the routed layouts against the floorplan, scan shift through every
chain, the four-state reset, 20 rate switches under traffic in each of the
eight lanes, the trigger latency with a loss of lock, and the spare check
of both levels. The view comparison holds the lane's abstract to release
1.3's byte for byte, and its pins, directions and timing arcs to release
1.3's; it lists every port arc and pin capacitance that moved, but bounds
neither, since the top is laid out and signed off with release 2.0's views
and flat timing times the pair.

Two proofs tie release 2.0 to release 1.3. ``make power-rtl-proof`` rewrites
a copy of release 2.0's lane RTL so that every register on a new clock gate
loads on the free clock when the gate's enable or test enable is 1, and
proves it equal to release 1.3's lane register by register with the
equivalence front end of Yosys (``tests/equivalence/release_2_0``). It
checks apart that every register keeps its clock net and edge, and passes
only when every partition is proved; an undecided partition or a time-out
fails. ``make power-release-proof`` proves release 2.0's synthesized lane,
with its clock gate cells, equal to a reference written from release 1.3's
RTL. Each has a failing case on a copy of release 2.0 whose upper segments
ignore a clear or reset (``tests/cases/equivalence/upper_enable_no_restart.patch``):
the first must find exactly the 110 upper-segment totals different, the
second a difference.

``scripts/power_units`` splits a sign-off power run by unit (``make
power-units``). It fails on a line of the instance table that it cannot
read, on an instance that the netlist lacks, and on a total that differs
from sign-off's power_mw by more than 0.1 uW (``make power-units-case``).
``flow/scripts/gate_picture.tcl`` draws the lane's accumulator gates with
their registers and gives each gate's distance to the middle of its
registers.

12. Release 3.0
===============

Release 3.0's levels are laid out by the stages of release 1.0 in a make of
their own (``grade.mk``), at the grade's clocks and with release 2.0's flow
settings, and its spares by release 2.0's spare stage, which takes the
release's name (``SPARE_RELEASE=grade``). The own checks of release 2.0 run
on release 3.0's final lane and top in the grade's modes (``GRADE_STEPS``
in ``grade.mk``, ``make grade-checks``): the spare check of both levels,
the view comparison against release 2.0's lane, flat timing in func_112,
func_56 and shift at SS and FF, the core and lane clock trees, the routed
layouts against the floorplan, scan shift through every chain, the
four-state reset, 20 rate switches under traffic in each of the eight
lanes at the grade's clocks and again with release 2.0's benches at
release 2.0's clocks, the trigger latency, and the trigger's budget.
Each check keeps the bad input on which it was seen to fail (section 6).
The view summary that lists the port arcs moved by more than 45 ps and the
pin capacitances moved by more than 5 fF (``make grade-view-changes``)
stops on a change that it cannot read (``make grade-view-changes-case``).
The view comparison allows one difference in the arcs: the lane's
``smp_valid`` has no arc from ``test_mode``, since it is a register output
(*Redshank-ED Design Specification*, section 13.11). That arc must be gone,
and release 2.0's views compared with themselves fail on it (``make
grade-views-case``).

Three checks of release 3.0 have no counterpart in earlier releases.

- **Reset reach** (``scripts/reset_reach.tcl``, ``make grade-reset-reach``)
  follows, in the timer on the routed netlist, every output of a register
  with an asynchronous clear or set through the logic to the registers and
  output ports that it reaches. An endpoint passes where the same reset
  clears or sets the register, where it is the first flop of a synchronizer,
  or where it belongs to the source's own clock and its D input is constant
  while the reset is held; every other register or output port fails. The
  check then holds each reset (the sources that one input drives) in its
  reset state and finds, clock by clock, the registers that it changes at
  its assertion, bit by bit at the first or second edge: those whose D input
  becomes constant with no synchronizer between, less those whose clock
  gate it closes. A register of the same clock that reads one of them and
  is not itself changed has taken a value that the reset was changing, and
  is followed in turn. Every register of another clock and every output
  port that reads a changed or taken register, other than a synchronizer's
  input stage, must be listed with its reason in the level's reset reader
  list (``constraints/lane/reset_readers.txt``,
  ``constraints/top/reset_readers.txt``); an unlisted reader fails, and so
  does an entry that lists none. Pins of macros (the SRAMs, and the lanes
  at the top) are not followed, so a lane's inputs are judged at neither
  level. The check runs on the lane in func_112 and func_56 and on the top
  in func_112. Release 2.0's final lane and top must fail it on
  ``csr_rdata``, ``smp_valid`` and ``s_axi_rresp``, and on the readers of
  the snapshot copies, of the register file's state that the receive reset
  clears (through ``csr_rdata``), of the sample FIFO's entries, of the
  core's answer and of HIST_WORDS (``make grade-reset-reach-case``).
- **Rate mux gating** (``scripts/gating_case.tcl``, ``make
  grade-gating-case``) reads the clock-gating setup and hold slack at
  ``u_clock.u_switch.u_gate_f/B`` and ``u_gate_h/B`` of the routed lane at
  SS in func_112 and func_56, which must exist and be 0 or more, and then
  adds 0.55 of the enable's own clock period on each enable net, which must
  make the setup slack negative.
- **M7 bound** (``make grade-m7-case``): the routed top with every M7
  reservation narrowed by 7.5%, to under a third of the die width, must fail
  the floorplan check on the M7 reservation and on nothing else.

The trigger report (``make grade-trigger``) times the routed lane alone in
func_112 and func_56 at SS, and gives the word clock's arrival at the
trigger flop, the flop's delay to the pin and the output's slack against
its budget. It is a report and judges nothing; the sign-off command's slack
check holds the budget. Release 3.0's RTL is release 2.0's with the reset
mend of section 13.11 of the specification (``eco/release_3_0_resets.patch``).
No proof stands between the two releases, since the mend changes what the
outputs show; the sign-off command's equivalence and RTL checks prove each
level's netlists equal to its own synthesis at the grade's clocks and to
the RTL.
