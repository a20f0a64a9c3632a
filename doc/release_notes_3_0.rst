.. ==========================================================================
.. release_notes_3_0.rst : release 3.0 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 3.0
===============================

1. Release
==========

Release 3.0 is a faster speed grade of release 2.0, for PHYs whose lanes
run at up to 56.25 GBd (112.5 Gb/s) and 28.125 GBd, with the core at
1.2 GHz. It has release 2.0's function, registers, ports, pins, pin order,
supply pins and outline at both levels, so it drops into a chip planned for
release 2.0, and it is laid out anew from release 2.0's sources as a new
tape-out with its own spares.

* Function: unchanged. The RTL is release 2.0's, so ID reads 0x52530102
  and LANE_ID 0x4C4E0101, as in release 2.0; the release notes and the
  views tell the releases apart.
* Clocks: core_clk 833.3 ps, axi_clk 1,666.6 ps (exactly twice core_clk's
  period), rxclk_f 853.3 ps and rxclk_h 1,706.6 ps, in the modes func_112,
  func_56 and shift (*Redshank-ED Design Specification*, section 13).
* Power: each lane draws 13.70 mW and the top 232.25 mW, lanes included,
  at TT on the benches' workload at the grade's clocks, against goals of
  14.93 mW and 242.0 mW.

Releases 1.0 to 2.0 keep their sources, benches and scripts, and make still
builds them. The figures below come from the runs named in section 7.

2. What changed
===============

Only the clocks changed. The constraints of the grade are release 2.0's
files with a clock table of their own (``clocks_3_0.sdc``) and mode files
func_112 and func_56 at each level; every budget and crossing bound is a
share of those periods (*Redshank-ED Timing Constraints*, section 9). Both
levels were synthesized at the grade's clocks and laid out by release 2.0's
flow settings and scripts unchanged, and spares were laid in by release
2.0's spare stage with release 1.2's bars.

The bench is release 2.0's with the grade's clock periods and what follows
from them, ``eco/release_3_0_bench.patch`` on a copy of the sources
(*Redshank-ED Verification Plan*, section 12). No check was removed or
loosened, and each bench keeps its twelve runs.

The first layout's paths were read by class before any fix (run
grade_place_01). The slot increment with its same-bin forwarding, which
the plan named as the likely first limit, had -3.1 ps over 512 endpoints at
global route and was not the worst class, so the pipeline was left as it
is and no RTL changed (*Redshank-ED Design Review*, section 6, finding G3).
After detailed routing and the ECO stage both levels met every mode and
corner, and no further fix was needed.

3. Power
========

Sign-off's figures are given in the following table, in mW at TT on the
workload, with release 2.0's at its own clocks and scaled by the grade's
clocks as the specification's section 13.10 derives the goals.

=============================== ========= ============ ========= ========= ============ =========
Figure                          Lane 2.0  Lane 2.0     Lane 3.0  Top 2.0   Top 2.0      Top 3.0
                                          scaled                           scaled
=============================== ========= ============ ========= ========= ============ =========
power_mw                        12.358    13.08        13.697    220.101   227          232.245
internal_power_mw               8.029                  9.111     15.301                 16.495
switching_power_mw              4.243                  4.480     5.663                  5.917
leakage_power_mw                0.087                  0.106     4.272                  4.254
clock_power_mw                  2.920                  3.104     2.940                  3.279
=============================== ========= ============ ========= ========= ============ =========

The lane draws 0.62 mW more than release 2.0's figure scaled. By unit
(``make grade-power-units``), 0.52 mW of it lies in the capture unit, whose
PHY input delay and hold cells draw 2.54 mW against 1.91 mW at release
2.0's clocks (2.03 mW scaled), with fewer cells (2,905 against 3,840); the
level statistics draw 0.14 mW more than scaled, and the other units scale.
The cell mix in the capture unit was not traced. The leakage rises from
0.087 to 0.106 mW with the SLVT share (19.2% against 15.9%). At the top,
the eight lanes add 10.9 mW, and the top's own logic, clock tree and
SRAMs 1.3 mW, close to the clocks' ratio.

4. Timing, area and cells
=========================

Both levels keep every locked limit at every mode and corner. The main
figures are given in the following table, against release 2.0's at its
own clocks.

=================================== ============ ============ ============ ============
Figure                              Lane 2.0     Lane 3.0     Top 2.0      Top 3.0
=================================== ============ ============ ============ ============
setup slack, worst (ps)             +29.5        +39.4        +16.7        +22.5
hold slack, worst (ps)              +5.7         +6.9         +7.3         +9.9
word clock insertion, SS (ps)       313.7        314.6        n/a          n/a
word clock skew, SS (ps)            17.5         22.2         n/a          n/a
trigger flop's clock, SS (ps)       n/a          299.7        n/a          n/a
trigger slack, func_112 SS (ps)     n/a          +95.3        n/a          n/a
flat timing setup / hold (ps)       +13.7 / +8.7 +18.1 / +7.5
SLVT share                          15.89%       19.16%       23.26%       20.77%
synthesis cells                     25,562       25,670       12,536       12,593
placed cells, fill and taps aside   32,988       32,424       33,847       33,064
cell area (um2)                     5,400.7      5,418.0      4,010.9      3,967.1
static IR drop, worst net           0.43%        0.46%        1.27%        1.44%
=================================== ============ ============ ============ ============

The setup slack is at the grade's clocks for release 3.0 and at release
2.0's for release 2.0. The lane's worst setup path runs from the word
reset synchronizer into ``u_capture`` in func_112 at SS, and the top's
from a slot's read count into the readout's row sum. The slot loop has
+21.9 ps after routing. The lane's word clock reaches the trigger flop at
299.7 ps, within the grade's tree target of 330 ps, and the trigger meets
its budget of 529.0 ps with 95.3 ps to spare (``make grade-trigger``).

5. Layout
=========

Both levels keep release 2.0's dies, 49.572 x 170.91 um for the lane and
412.776 x 219.24 um for the top, and the sign-off frozen check finds no
change of ports, pins, pin order or outline at either level against release
2.0's final DEF. The lane's abstract is release 2.0's byte for byte. The
top's global route left 7 tracks over on 5 gcell edges in the select band,
and detailed routing ended clean at both levels.

Spares are laid into both routed levels as release 1.2 planned them. The
lane's synthesis at the grade has 25,670 cells, so its 23 groups of 12
gates (276) keep one group over the 1% bar of 257; the top's 12,593 cells
give a bar of 126. The spare check passes at both levels (``make
grade-spares``).

6. Goals
========

The goals beyond the locked limits are given in the following table.

================ ============ ======== ===================================================
Figure           Goal         Result   Derivation
================ ============ ======== ===================================================
lane power       14.93 mW     13.697   release 2.0's 14.10 mW scaled by rxclk_f
                 at most
top power        242.0 mW     232.245  release 2.0's 234.0 mW, the lanes scaled by
                 at most               rxclk_f, the top's own logic by core_clk, the
                                       SRAMs' added power and leakage unscaled
trigger latency  5 word       4        release 1.3's goal
                 clocks
================ ============ ======== ===================================================

7. Sign-off
===========

Each level of release 3.0 has its own configuration,
``signoff/redshank_lane_3_0.toml`` and ``signoff/redshank_3_0.toml``,
which include the grade's locked limits (``redshank_lane_3_0.limits.toml``
and ``redshank_3_0.limits.toml``) unchanged, with the modes func_112,
func_56 and shift, release 2.0's bench runs at the grade's clocks, the
synthesis at the grade's clocks as the reference for equivalence, [frozen]
against release 2.0's final DEF keeping ports, pins, pin order and outline,
and the goals of section 6. The runs are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
grade_place_01          release 3.0's first layout at the grade's clocks  both levels
                        with release 2.0's settings, its paths by class,  met after
                        the sign-off command's timing, layout and logic   routing
                        groups, the own checks
grade_signoff_01        the sign-off command on both levels with the      lane PASS;
                        grade's bench, on the working build, the top in   top open on
                        parts; a CI run in a clean clone                  mutants only
grade_release_01        ``signoff run --release`` on the lane and ``make  lane PASS;
                        handoff`` of release 3.0, on the working build    hand-off
                                                                          complete
======================= ================================================= ==============

The top is not signed off. Every check of the top passed in the partial
runs of grade_signoff_01 but the general mutant draw, which catches 24 of
30 (80%) against the bar of 85%, with 16 of 20 of the control draw (80%,
bar 70%). The draw is release 2.0's: release 3.0 keeps release 2.0's RTL,
and the mutated netlist equals release 2.0's. Its six survivors (6, 7, 9,
30, 31 and 34) are those of release 2.0, with the causes of run mutants_04:
counts far beyond any run of the bench, a word clock stopped in reset,
which the specification excludes, and a reset chain's count that shows at
no port in a short run. The item stands in ``signoff/pending`` for release
3.0's top (*Redshank-ED Design Review*, section 6, finding G4). Since an
open item fails the release bars, the top's release run is not made, and
the top is to be handed off from its SIGNOFF OPEN run.

``make handoff`` of release 3.0 checks its stand-alone SDCs against the
mode SDCs at both levels, every mode and both corners; the largest
difference is 0.313 ps of setup in the lane's func_112 and func_56 SDCs at
FF, inside the 1.0 ps tolerance (run grade_release_01).

No whole sign-off run of the top and no clean-clone ``make signoff`` of
release 3.0 has been made yet, nor ``make signoff-earlier`` with release
2.0, and the lane's release run and ``make handoff`` were made on the
working build only.

8. Not checked
==============

* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
* The capture unit's cell mix behind its higher power was not traced.
* The lane's port arcs and pin capacitances are listed against release
  2.0's without a bound (port arcs up to 397.7 ps and pin capacitances up
  to 19.3 fF apart), since the lane is a new layout. A chip that timed
  release 2.0's lane must time release 3.0's views again
  (*Redshank-ED Integration Notes*, section 11.2).
* The top's general mutant draw is under its bar (section 7); the top is
  not signed off.
* The own checks, the lane's sign-off and the top's partial sign-off runs
  were made on the working build, not on a clean clone.
* CI takes about 46 minutes, against an aim of 20 minutes, nearly all of
  it in the top's mutant check (run grade_signoff_01).

