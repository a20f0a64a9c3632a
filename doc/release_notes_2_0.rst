.. ==========================================================================
.. release_notes_2_0.rst : release 2.0 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 2.0
===============================

1. Release
==========

Release 2.0 is a new tape-out of the block with release 1.3's function at
lower power. It is laid out anew from its RTL at both levels, with new base
layers, and is again a tape-out base with spares. For chip integration it
is a drop-in for release 1.3: the same outline, ports, pins, pin order and
power grid pins, the lane's abstract with the same pins and obstructions,
and the same limits at every mode and corner.

* Function: unchanged. ID reads 0x52530102 and LANE_ID 0x4C4E0101, as in
  release 1.3; the release notes and the views tell the releases apart.
* Power: each lane draws 12.36 mW, 21% under release 1.3's 15.67 mW, and
  the top 220.10 mW against 246.62 mW (TT, func_106, the benches'
  workload).

Releases 1.0 to 1.3 keep their sources, benches and scripts, and make still
builds them. Release 2.0 runs release 1.3's testbench unchanged, because
none of the tests tried on the top's mutant survivors both catches its
mutant and stays inside the specification (run mutants_04). The workload that gives the activity for
power is therefore the one that release 1.3 was measured on. The figures below come from the
runs named in section 7.

2. Plan and patch
=================

The plan is derived in *Redshank-ED Design Specification*, section 12, from
release 1.3's power by unit (run power_01). Half of the lane's power was the
internal power of registers, and most of it went to the clock pins of the
running totals of the level statistics and the error counters, whose
upper segments change only on a carry and whose lowest segment changes
only in the words that add to it. Each segment of each of the 55 totals now
has its own clock gate behind the clock gate wrapper, enabled by a
non-zero increment (lowest segment) or a carry in (upper segments), and by
a clear or reset; the carry registers stay on the free clock. The 165 gates
take 2,336 registers; test mode opens every gate through scan_en.

The RTL change is ``eco/release_2_0.patch``, which make applies to a copy
of release 1.3's sources (``make power-sources``). It touches three lane
files and no bench, model or netlist simulation. The plan was reviewed from
the specification and the plan alone before the patch was written, with
six findings (*Redshank-ED Design Review*, section 5). No finding changed
the RTL: the clock skew that the high one feared was measured after the
tree (section 4), and the outline was held (section 5).

Three proofs stand between release 2.0 and release 1.3:

* ``make power-rtl-proof``: release 2.0's lane RTL equals release 1.3's,
  register by register (461 names, 1,668 partitions, all proved), with each
  clock gate modelled as a load enable; the top's own RTL is the same file
  by file. Its case, upper segments without the restart term, fails on the
  110 upper-segment totals and nowhere else.
* ``make power-release-proof``: release 2.0's synthesized lane, with its
  clock gate cells, equals a reference written from release 1.3's RTL with
  the test inputs at 0. Its case, a synthesis of the same bad RTL, is found
  not equivalent.
* The sign-off command's equivalence and RTL checks prove each level's
  netlists equal to release 2.0's own synthesis and RTL (7,491 of 7,491
  registers in the lane).

The bench and coverage of release 1.3 run on release 2.0's RTL and pass at
both levels, and so do the lane's mutants. Both levels' mutant draws are
new, since the lane's RTL changed and the top's draw takes the lanes' RTL
too. The top's general draw is caught at 24 of 30 (80%), under the bar of
85%, and stays open in ``signoff/pending`` (sections 7 and 8).

3. Power
========

Sign-off's figures before and after are given in the following table, in
mW at TT on the workload.

=============================== ======== ======== ======== ========
Figure                          Lane 1.3 Lane 2.0 Top 1.3  Top 2.0
=============================== ======== ======== ======== ========
power_mw                        15.666   12.358   246.618  220.101
internal_power_mw               10.964   8.029    15.489   15.301
switching_power_mw              4.602    4.243    5.486    5.663
leakage_power_mw                0.099    0.087    4.268    4.272
clock_power_mw                  2.988    2.920    2.901    2.940
sequential_power_mw             7.622    5.051    5.034    5.047
combinational_power_mw          5.056    4.387    6.721    6.663
macro_power_mw                  0        0        231.961  205.451
=============================== ======== ======== ======== ========

The lane's figures by unit from the sign-off runs' instance tables
(``make power-units``) are given in the following table, in mW.

================== ======== ======== ===========================================
Unit               1.3      2.0      Change
================== ======== ======== ===========================================
level statistics   6.347    4.173    registers 4.961 to 2.788
clock tree         2.969    2.900    165 gates join it; their branches are idle
capture            2.576    1.913    combinational share 2.225 to 1.567
sample FIFO        1.251    1.273
symbol check       1.120    1.093
reference          0.712    0.706
error counters     0.476    0.076    registers 0.460 to 0.065
register file      0.094    0.102
other units        0.121    0.122
sum                15.666   12.358
================== ======== ======== ===========================================

The gating saves 2.17 mW in the level statistics and 0.40 mW in the error
counters, 2.57 mW in all, against the plan's 2 to 2.4 mW. The capture
unit's 0.66 mW is no effect of the plan. It lies in the unit's
combinational share, the PHY input delay cells and hold buffers, which
draw less in the new layout although the unit has more cells (3,840
against 3,065). The cell mix behind that was not traced.

At the top, the eight lanes account for 26.5 mW of the 26.5 mW saved. The
top's own power outside sign-off's macro figure is 14.650 mW against
14.657 mW. By unit, the lane select draws 6.89 mW (6.90), the eight slot
increments 2.09 mW (2.05), the clock tree 2.94 mW (2.85), and all units
other than the lanes and SRAMs 13.19 mW against 13.11 mW, the difference
lying in the buffers that the split gives to the macros' pins.

4. Timing, area and cells
=========================

Both levels keep every locked limit at every mode and corner. The main
figures before and after are given in the following table.

=================================== ============ ============ ============ ============
Figure                              Lane 1.3     Lane 2.0     Top 1.3      Top 2.0
=================================== ============ ============ ============ ============
setup slack, worst (ps)             +65.2        +29.5        +19.8        +16.7
hold slack, worst (ps)              +4.9         +5.7         +11.3        +7.3
word clock insertion, SS (ps)       337.4        313.7        n/a          n/a
word clock skew, SS (ps)            15.0         17.5         n/a          n/a
flat timing setup / hold (ps)       +15.1 / +0.8 +13.7 / +8.7
SLVT share                          20.35%       15.89%       24.13%       23.26%
synthesis cells                     24,726       25,562       12,536       12,536
placed cells, fill and taps aside   32,793       32,988       33,488       33,847
cell area (um2)                     5,362.5      5,400.7      4,011.1        4,010.9
utilization of the lane core        67.0%        67.5%
static IR drop, worst net           0.48%        0.43%        1.65%        1.27%
=================================== ============ ============ ============ ============

The lane's worst setup slack falls from +65.2 to +29.5 ps at SS in func_106,
on a path that the new placement made longer; the clock gates' enables
keep about 450 ps. The gated branches are balanced with the free ones by the
tree builder, so the word clock's insertion and skew stay well inside the
350 ps and 80 ps limits at both rates, and hold at FF is +8.3 ps in the
functional modes and +5.7 ps in shift. The clock gates stand on average
1.27 um from the middle of their registers, 10.98 um at most (picture
``runs/power_gates.png``).

5. Layout
=========

The gates and their enables make the lane's synthesis 836 cells larger,
which at the stock utilization would add a row to the lane and the top.
The lane keeps release 1.3's die of 49.572 x 170.91 um instead
(``flow/scripts/lane_outline.tcl``), at 58.7% utilization at the start
against release 1.3's 57.9%. The top keeps its die of 412.776 x 219.24 um.
The sign-off frozen check finds no change of ports, pins, pin order or
outline at either level against release 1.3's final DEF.

The top is laid out against the lane before its spares. Laid out against
the lane with its spares, whose views differ by at most 0.31 ps and
0.05 fF, the top's detailed route left 509 markers in the select band over
lane 3, where repair buffers filled the rows (global route 139% at the
tightest point, against 135% in release 1.0's top); against the lane before
its spares it routed clean. The top's spare stage and its finish take the
lane with its spares, so the GDS and the sign-off hold the final lane.

Spares are laid into both routed levels as release 1.2 planned them
(specification section 11), by ``flow/scripts/spare_place.tcl`` on the
procedures that release 1.3's stage also uses. The spare check's figures
are given in the following table.

============================= =================== ===================
Item                          Lane                Top
============================= =================== ===================
groups                        23                  36
spare gates (1% bar)          276 (256)           360 (126)
farthest register from a      28.19 um            27.08 um
complete group (30 um bar)
============================= =================== ===================

Every functional register is on a scan chain, the clock gates' registers
included (7,451 scan flops in the lane, traced by the scan shift check).

The top holds no ECO cell. Apart from clock buffers, clock gates and
registers, the only cells on its clock nets are the two test clock muxes
(``u_test_axi.u_mux`` and ``u_test_core.u_mux``), and no cell outside the
spares has an unloaded output. The unloaded copy of the core clock's test
mux that releases 1.1 to 1.3 carry on a core_clk and a scan_clk net is thus
gone (*Redshank-ED Release Notes 1.1*, section 6). Every spare is tied to
its group's TIELO and joins no clock net, though the spare grid places some
next to clock root buffers (``spare_g28_nor2_0`` 0.5 um from
``clkbuf_0_core_clk``).

6. Goals
========

The goals beyond the locked limits are given in the following table.

================ ============ ======== ===================================================
Figure           Goal         Result   Derivation
================ ============ ======== ===================================================
lane power       14.10 mW     12.358   10% under release 1.3's 15.67 mW (run
                 at most               signoff_clean_05)
top power        234.0 mW     220.101  the lanes' goal eight times and the top's own
                 at most               logic and SRAMs as release 1.3's
trigger latency  5 word       4        release 1.3's goal
                 clocks
================ ============ ======== ===================================================

7. Sign-off
===========

Each level of release 2.0 has its own configuration,
``signoff/redshank_lane_2_0.toml`` and ``signoff/redshank_2_0.toml``, with
the level's locked limits unchanged, release 1.3's modes in the same order,
release 1.3's bench runs and lengths, the synthesis of release 2.0's RTL as
the reference for equivalence, [frozen] against release 1.3's final DEF
keeping ports, pins, pin order and outline, and the goals of section 6.
The runs are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
power_01                release 1.3's power by group and by unit, from    the plan's
                        the sign-off runs of signoff_clean_05             figures
power_gating_01         release 2.0 laid out at both levels with its      both goals
                        clock gates and spares, the sign-off command and  met; lane
                        the own checks, on the working build              PASS, top
                                                                          OPEN
signoff_clean_06        ``make signoff`` from a clean checkout (7d62be7,  lane PASS;
                        empty build): every level of every release from   top OPEN on
                        RTL, the sign-off command on release 2.0's lane   mutants; every
                        and top, the own checks and both proofs on        own check
                        release 2.0; ``make signoff-earlier`` on the same passes;
                        build                                             earlier: 7 of
                                                                          7 PASS
release_06              ``signoff run --release`` on release 2.0's lane,  lane PASS;
                        and ``make handoff`` of release 2.0, on the clean top not run;
                        build                                             hand-off
                                                                          complete
mutants_04              tests tried on the survivors of the top's general none added;
                        draw, and on the lane's survivors 16 and 96       top stays
                                                                          24 of 30
signoff_clean_07        ``make signoff`` from a clean checkout (62d38dc,  as
                        empty build), as signoff_clean_06; CI alone on    signoff_clean_06,
                        the machine at fb48988                            figure for
                                                                          figure; CI
                                                                          PASS, 2,871 s
release_07              ``signoff run --release`` on release 2.0's lane,  lane PASS;
                        and ``make handoff`` of release 2.0, on the clean top not run;
                        build of signoff_clean_07                         hand-off
                                                                          complete
======================= ================================================= ==============

The top is not signed off: 30 of its checks pass, and its mutant check
catches 24 of the 30 mutants of the general draw (80%) against the bar of
85%, with 16 of 20 in the control draw (80%, bar 70%). The draw is new,
because the top's draw takes the lanes' RTL, which release 2.0 changed.
Each of the six survivors was worked from its cause, and a test was tried
on each that a short run reaches (run mutants_04). Three need counts far
beyond any run of the bench (a lane SUM's upper segment, bit 21 of a bin
count, and a bin of 0x00FFFFFF hits for the slot select). Lane 6's EYE2_ERR
high word is read and compared with the model already, but the mutant
changes what that read and the EYE1_ERR high word's return only once a
count passes 2^32. The FIFO's wait term shows only when a word clock
stops while a reset is asserted, which the specification excludes, so the
test that catches it that way was not added to the bench. The rate reset
chain's shorter count showed at the ports in no trial, since its hazard, a
switch reversed part way, needs a simulation with delays. The item stands in ``signoff/pending`` at 24 of 30
(*Redshank-ED Verification Plan*, section 8.5). Since an open item fails
the release bars, the top's release run was not made.

``make handoff`` of release 2.0 checks its stand-alone SDCs against the mode
SDCs at both levels, every mode and both corners; the largest difference
is 0.959 ps of hold in the lane's shift SDC at SS, inside the 1.0 ps
tolerance (runs release_06 and release_07).

8. Not checked
==============

* The top's general mutant draw is under its bar (above); the top is not
  signed off and was not released.
* The lane's view comparison with release 1.3 holds the abstract byte for
  byte and the pins, directions and timing arcs alike, but lists its port
  timing and pin capacitances without a bound (port arcs up to 343.9 ps,
  pin capacitance up to 46.1 fF apart), because the lane is a new layout.
  A chip that timed release 1.3's lane must time release 2.0's views
  again. *Redshank-ED Integration Notes*, section 9.1, names every arc that
  moved by more than 45 ps and every pin capacitance that moved by more
  than 5 fF, with its cause and its slack.
* The top is laid out against the lane before its spares, whose views
  differ from the final lane's by at most 0.31 ps and 0.05 fF; the top's
  spare stage, its GDS and the sign-off take the final lane (section 5).
* The spare stage's timing repair was exercised only on a scratch run with
  tightened margins; on both levels' layouts it had nothing to repair.
* The hand-off's SDC check passes with 0.04 ps to spare (0.959 ps against
  1.0 ps, hold in shift at SS), and on that figure the written SDC is the
  less pessimistic one.
* The clock gates open on ``scan_en``, not on ``test_mode``, so scan capture
  uses the gates' functional enables; the gate's enable stuck at 1 is not
  caught by any bench (mutants 5 and 106 of the lane's draws) and is
  redundant in function.
* CI takes 47 minutes 51 seconds alone on the machine (commit fb48988,
  fresh clone, empty build and home folder), against an aim of 20
  minutes. The top's mutant check takes 2,864 s of it, because each of its
  survivors runs all twelve top runs, which take about 390 s together.
* ``make signoff-earlier`` was not run at commit 62d38dc, since releases
  1.0 to 1.3 did not change; it last passed on the clean build of run
  signoff_clean_06. In run signoff_clean_07 the clone had no copy of the
  locked files beside it, so both sign-offs left the lock check out;
  ``signoff lock`` in that clone and the lane's release run passed it.
* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
