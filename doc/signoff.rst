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
routed lane. Release 1.1 changes the top by an ECO on release 1.0's routed
database, and has a sign-off configuration of its own
(``signoff/redshank_eco.toml``) with the top's locked limits, a [frozen]
table that starts from release 1.0's final layout, and the goals of the
change. ``make signoff`` builds both levels from their sources to GDS
through the stage targets, lays the change into release 1.0's top, runs the
sign-off command on the lane, on release 1.0's top and on release 1.1's top,
and runs the checks of this document on both tops. The lane's sign-off runs
while the tops are laid out, because each top's check of levels needs the
lane's whole run with SIGNOFF PASS. The sign-off of each top then runs, one
after the other, beside the checks of this document. Every step runs even
when an earlier one fails, and a summary lists each step as PASS or FAIL.
The design is signed off when every configuration gives SIGNOFF PASS and
every step passes. Open items stand in ``signoff/pending``.

The steps are listed in the following table, in the order in which they run.

=============== ============================================================= ==================
Step            Content                                                       Output folder
=============== ============================================================= ==================
signoff-lane    sign-off command on the lane, whole, beside the top's layout  signoff/redshank_lane
signoff-top     sign-off command on the top, whole, after the lane            signoff/redshank
flat-timing     eight routed lanes under the routed top, setup and hold,      signoff/checks/flat
                core_clk and axi_clk trees
lane-clocks     lane word clock trees from the lane's pins                    signoff/checks/lane_clocks
layout-lane     routed lane DEF against the floorplan                         (printed)
layout-top      routed top DEF against the floorplan                          (printed)
netsim          scan shift, reset, rate switch and trigger latency netlist    netsim
                simulations (*Redshank-ED Verification Plan*, section 10)
netsim-rate-top rate switches in all eight lanes of the routed top            netsim
signoff-eco     sign-off command on release 1.1's top, whole, after the top   signoff/redshank_eco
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
