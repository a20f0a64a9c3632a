# Redshank-ED

Redshank-ED is the level and linearity analyzer of a PAM4 error detector,
one hard block on ASAP7 at a 1.2 GHz core clock. Eight lane partitions
(`redshank_lane`) along the south edge each check 48 decided symbols per word
clock against a self-seeded PRBS13Q or PRBS31Q reference, count symbol and bit
errors by the eye crossed, class eight ADC samples per word by the previous
and current reference level, and drive an error trigger to the PHY. The top
(`redshank`) holds the AXI4-Lite port, the register bus to the lanes, an 8:1
lane select and a histogram engine of eight slots, each with its own
1,024-bin copy in four 128x64 register-file macros. Release 2.0 is signed
off in three modes, func_106 (53.125 GBd), func_53 (26.5625 GBd) and shift.
Release 3.0 is its faster speed grade, with lanes at up to 56.25 GBd and
the core at 1.2 GHz, in the modes func_112 (56.25 GBd), func_56 (28.125
GBd) and shift.

<table>
  <tr>
    <td align="center"><img src="runs/grade_top.png" width="480" alt="Routed top layout of release 3.0 with cells, SRAMs and the eight lanes as outlines, run grade_resets_03"><br>Top of release 3.0, lanes as outlines (run grade_resets_03)</td>
    <td align="center"><img src="runs/grade_lane.png" width="83" alt="Routed lane layout of release 3.0, run grade_resets_03"><br>Lane of release 3.0</td>
    <td align="center"><img src="runs/grade_congestion.png" width="240" alt="Global-route congestion of release 3.0's top, run grade_resets_03"><br>Its top's congestion</td>
  </tr>
  <tr>
    <td align="center"><img src="runs/power_top.png" width="480" alt="Routed top layout of release 2.0 with cells, SRAMs and the eight lanes as outlines, run power_gating_01"><br>Top of release 2.0, lanes as outlines (run power_gating_01)</td>
    <td align="center"><img src="runs/power_lane.png" width="83" alt="Routed lane layout of release 2.0, run power_gating_01"><br>Lane of release 2.0</td>
    <td align="center"><img src="runs/power_gates.png" width="83" alt="Release 2.0's lane with its 165 accumulator clock gates and their 2,336 registers highlighted, run power_gating_01"><br>Its clock gates and their registers</td>
  </tr>
</table>

## Status

Release 3.0 is the current release: a faster speed grade with release
2.0's function, for PHYs at up to 56.25 GBd (112.5 Gb/s) and 28.125 GBd,
with core_clk at 1.2 GHz (833.3 ps) and axi_clk at exactly twice its period.
It is laid out anew at both levels and drops into a chip planned for
release 2.0 (same outline, ports, pins, pin order, supply pins, lane
abstract and lane timing arcs; specification section 13). Its RTL is
release 2.0's with one change, `eco/release_3_0_resets.patch`, for resets
read as data (specification section 13.11): each reset's asynchronous
assertion reaches the logic of a clock domain that the reset does not
clear only through two synchronizing flops, and no register that another
domain reads whole changes at a reset's assertion (the snapshot copies, the
sample bus and the core's answer keep their values, the register file reads
the copies as 0 until the receive side has taken a SNAPSHOT after a receive
reset, and the lane's register file state and HIST_LANE and HIST_WORDS
clear from a synchronized reset), so each response and sample word is
decided once, as a whole. Its functional modes time the clock-gating checks
at the rate mux's AND gates (timing constraints section 9), the floorplan
check asks for a third of M7, and the lane's scan chains begin and end on
a word clock flop. The bench is release 2.0's at the grade's clocks and the
figures of section 13.11, `eco/release_3_0_bench.patch`. Each lane draws
13.54 mW and the top 230.73 mW at TT on the benches' workload, against
goals of 14.93 and 242.0 mW scaled from release 2.0's (release notes 3.0).

Release 3.0's first layout, from release 2.0's RTL with no reset mend
(runs grade_place_01, grade_signoff_01 and grade_release_01), is rebuilt by
`make grade-finish` at commit bfe32ed, the layout of the first reset mend
(run grade_resets_01) at commit 8723c3f, and that of the reset data mend
(run grade_resets_02) at commit 89c5da2; nothing of these is used by the
current build.

**Sign-off status of release 3.0.** On the working build (run
grade_resets_03), `signoff run` gave SIGNOFF PASS for release 3.0's lane
(28 checks, figures recorded in `runs/signoff.csv`), and its release run (`signoff run --release`) passed (29 checks). For release
3.0's top it gave SIGNOFF OPEN: 29 checks passed, and the general
mutant draw catches 24 of 30 (80%) against the bar of 85%; its survivors
need counts far beyond a bench run, a word clock stopped in reset, or show
at no port in a short run (runs mutants_04 and grade_resets_03), and the
item stands in `signoff/pending`. **Release 3.0's top is therefore not
signed off.** Every own check of release 3.0 passed in one call of `make
grade-checks`. The sign-off command's crossing check judges a reset up to
its first synchronizer, and it passed the reset outputs that axi_clk logic
read as data on release 3.0's first layout, and the data that a reset
changed under another domain's reads on the layout of run grade_resets_01;
the project's reset reach check (`doc/signoff.rst`, section 12) stands in
for both classes, and fails on those layouts. `make handoff` built release 3.0's views and SDCs on the working build, and its SDC check found no difference over 1.0 ps (the largest 0.48 ps, the lane's shift hold at SS). `make signoff`
from a clean clone with the locked files beside it and `make
signoff-earlier` with release 2.0 have not been made on the current
layouts.

The table gives each target of the grade against release 3.0's figure on
the working build of commit 065b973 (run grade_resets_03); later
commits change only documents and run records. Runs are recorded in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| lane power | 14.93 mW at most (release 2.0's goal scaled) | 13.54 mW (release 2.0: 12.36 at its clocks) | grade_resets_03 |
| top power | 242.0 mW at most | 230.73 mW (release 2.0: 220.10) | grade_resets_03 |
| rxclk_f, rxclk_h, lane | 0.8533 and 1.7066 ns at SS, 5% OCV | setup +30.3 ps, hold +6.9 ps, all modes and corners; rate mux gating setup +98.5 ps, hold +245.5 ps at SS | grade_resets_03 |
| core_clk, axi_clk, top | 0.8333 and 1.6666 ns at SS, 5% OCV | setup +4.4 ps, hold +3.0 ps | grade_resets_03 |
| flat timing, both levels | every mode at SS and FF | setup +4.4 ps, hold +1.5 ps | grade_resets_03 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates; tree target 330 ps | 309.0 ps (rxclk_f), 311.2 ps (rxclk_h) at SS, skew 17.4 ps; 302.8 ps at the trigger flop | grade_resets_03 |
| trigger budget | due 529.0 ps after the lane's clock pin at 56.25 GBd | at the pin 432.0 ps, +97.1 ps | grade_resets_03 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 406.7 ps, skew 22.5 ps; 281.0 ps, skew 24.8 ps | grade_resets_03 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed netlist | grade_resets_03 |
| no pulse under half of rxclk_f | 426.65 ps at the grade, 451.75 ps at release 2.0's clocks | every lane's shortest phase equals its own clock's half period, 20 switches in each of 8 lanes, at both | grade_resets_03 |
| lane symbols and samples per word | 48 and 8 | 48 and 8 | grade_resets_03 (bench) |
| histogram samples per word | 8 | 8 | grade_resets_03 (bench) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.45% and 0.49%, top 1.35% and 1.41% (VDD and VSS) | grade_resets_03 |
| SLVT share | 25% of cells at most | lane 16.5%, top 24.1% | grade_resets_03 |
| outlines | release 2.0's held | lane 8,472.4 um2, top 90,497 um2, frozen check passes | grade_resets_03 |
| lane timing arcs | release 2.0's, but `smp_valid`'s from `test_mode` | 4,143 tables at each corner match | grade_resets_03 |
| spare gates | 1% of each level's synthesis cells | lane 276 of 260, top 370 of 127 | grade_resets_03 |
| spare reach | every register within 30 um of a complete group | lane 27.0 um, top 29.5 um | grade_resets_03 |
| mutants | 85% general, 70% control | lane 86.7% and 70%; top 80% and 80%, **general under the bar** (listed in `signoff/pending`) | grade_resets_03 |
| channels | 10 um at most | 9.14 um | grade_resets_03 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | grade_resets_03 |
| lane utilization | 58% at the floorplan, 68% at most placed (own bound) | 67.3% | grade_resets_03 |
| cells | about 190,000 | 8 x 25,971 + 12,631 = 220,399 (synthesis) | grade_resets_03 |

### Release 2.0

Release 2.0 is a new tape-out with release 1.3's
function at lower power, laid out anew from its RTL at both levels and a
drop-in for release 1.3 (same outline, ports, pins, pin order, supply pins
and lane abstract). Each segment of every running total in the lane's
level statistics and error counters now has its own clock gate
(specification section 12). Each lane draws 12.36 mW against release 1.3's
15.67 mW (21% less), and the top 220.10 mW against 246.62 mW, both at TT
on the benches' workload; ID and LANE_ID are release 1.3's (release notes
2.0). The RTL change is `eco/release_2_0.patch` on a copy of release 1.3's
sources, and two proofs show release 2.0's lane equal to release 1.3's
(`make power-rtl-proof`, `make power-release-proof`).

**Sign-off status.** `make signoff` from a clean clone of commit 62d38dc,
with an empty build and home folder, built every level of every release
from RTL and gave SIGNOFF PASS for release 2.0's lane and SIGNOFF OPEN for
release 2.0's top, figure for figure as the earlier clean run of commit
7d62be7 (runs signoff_clean_07 and signoff_clean_06). All of the top's
other checks pass, and its mutant check catches 24 of 30 mutants of the
general draw (80%) against the bar of 85%. That item stands in
`signoff/pending`: the top's draw is new since the lanes' RTL changed, and
no test tried on its six survivors both catches one and stays inside the
specification (run mutants_04; verification plan, section 8.5). **The top
of release 2.0 is therefore not signed off, and was not released.** Every
own check on release 2.0's layouts and both proofs passed. The lane's
`signoff run --release` passed and `make handoff` of release 2.0 completed
with its SDC check on the same build (run release_07). `make
signoff-earlier` last ran on the clean build of 7d62be7 and gave SIGNOFF
PASS for every lane and top of releases 1.0 to 1.3, with all 40 of their
own checks passing (run signoff_clean_06, section 3); those releases have
not changed since. Later commits add release 3.0 and leave release 2.0's
sources, scripts and settings as they were (its spare stage now takes a
release's name, with release 2.0's folders as the default, and its
sign-off moved to `make signoff-earlier`), so the figures below stand for
them.

The table gives each target of the specification against the figure of
release 2.0 in the clean runs (runs signoff_clean_06 and signoff_clean_07,
which agree), or of the floorplan run. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| lane power | 14.10 mW at most (10% under release 1.3) | 12.36 mW (release 1.3: 15.67) | signoff_clean_06 |
| top power | 234.0 mW at most | 220.10 mW (release 1.3: 246.62) | signoff_clean_06 |
| rxclk_f, rxclk_h, lane | 0.9035 and 1.8070 ns at SS, 5% OCV | setup +29.5 ps, hold +5.7 ps, all modes and corners | signoff_clean_06 |
| core_clk, axi_clk, top | 0.8889 and 1.7778 ns at SS, 5% OCV | setup +16.7 ps, hold +7.3 ps | signoff_clean_06 |
| flat timing, both levels | every mode at SS and FF | setup +13.7 ps, hold +8.7 ps | signoff_clean_06 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates | 313.7 ps (rxclk_f), 309.9 ps (rxclk_h) at SS, skew 17.5 ps | signoff_clean_06 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 401.2 ps, skew 13.9 ps; 280.5 ps, skew 22.6 ps | signoff_clean_06 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed netlists, loss-of-lock pulses included | signoff_clean_06 |
| no pulse under half of rxclk_f | 451.75 ps | every lane's shortest phase equals its own clock's half period, 20 switches in each of 8 lanes | signoff_clean_06 |
| lane symbols per word | 48 | 48 | signoff_clean_06 (bench) |
| lane samples per word | 8 | 8 | signoff_clean_06 (bench) |
| histogram samples per word | 8 | 8 | signoff_clean_06 (bench) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.41% and 0.43%, top 1.27% and 1.27% (VDD and VSS) | signoff_clean_06 |
| SLVT share | 25% of cells at most | lane 15.9%, top 23.3% (release 1.3: 20.4% and 24.1%) | signoff_clean_06 |
| lane outline | 58% at the start, 8,520 um2 at most | release 1.3's 8,472.4 um2 held, 58.7% at the start | signoff_clean_06 |
| top outline | 52% at the start, 92,600 um2 at most | 52.1%, 90,497 um2, release 1.3's held | floorplan_01, signoff_clean_06 |
| spare gates | 1% of each level's synthesis cells | lane 276 of 256, top 360 of 126 | signoff_clean_06 |
| spare reach | every register within 30 um of a complete group | lane 28.2 um, top 27.1 um | signoff_clean_06 |
| mutants | 85% general, 70% control | lane 86.7% and 75%; top 80% and 80%, **general under the bar** (listed in `signoff/pending`) | signoff_clean_06 |
| channels | 10 um at most | 9.14 um | signoff_clean_06 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | signoff_clean_06 |
| cells | about 190,000 | 8 x 25,562 + 12,536 = 217,032 (synthesis) | signoff_clean_06 |
| spare cells | not logic of the function | 8 x 322 + 432 = 3,008 in the layouts, outside the count above | signoff_clean_06 |

The design is 14.2% over the cell estimate, because the lane has 25,562
cells against its estimate of 22,000. The slot count stays at 8, since
fewer slots would bin fewer than eight samples per cycle (run
slot_count_01). Figures that rest on the SRAM macro's typical-only timing
view are estimates.

Releases 2.0, 1.3, 1.2, 1.1 and 1.0 stay as they were, and make still
builds them. The release notes (doc/release_notes.rst to
doc/release_notes_3_0.rst) list the limits of all six: the DRC deck runs
on a sample of windows, the kit has no LVS deck, the SRAM's timing and
power rest on its typical-only view.

## RTL freeze

The RTL is frozen at commit bf6785a. Later RTL changes need a reason from a
report, a review or a failing test. Releases 1.1, 1.3 and 2.0 change it by
patches in `eco/` on copies of the sources, each for the reason that its
release notes give; release 2.0's comes from release 1.3's power report
(run power_01). Release 3.0 changes release 2.0's RTL by
`eco/release_3_0_resets.patch`, for the resets read as data that its first
layouts' review found (design review findings G6 and G9), and its bench by
`eco/release_3_0_bench.patch`. The outline that 58%
in the lane and 52% at the top yield is a die of 412.776 x 219.240 um with
lanes of 49.572 x 170.910 um (specification section 10, run floorplan_01).

## Building

The tools that the project needs are `signoff` (the sign-off command), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: lock, design, bench, coverage and mutant checks of release 3.0's lane and top on its copy of the sources, with the bench at the grade's clocks (those of releases 1.0 to 2.0, whose RTL and benches are frozen, run in `make signoff-earlier`), release 3.0's lane flow through global placement with the floorplan check, the equivalence proof of its placed lane, the early sign-off run of each level of release 3.0, and a reading of every release's configurations |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement (release 1.0) |
| `make finish-lane`, `make finish-top` | each level to GDS, with the lane's abstract and timing views (release 1.0) |
| `make eco-finish` | release 1.1: the patch of `eco/` on a copy of the sources, its synthesis, and the change laid into release 1.0's routed top, to GDS |
| `make spare-finish` | release 1.2: the spares and the scan swap laid into release 1.0's routed lane and release 1.1's routed top, to GDS, with the lane's views |
| `make metal-finish` | release 1.3: its patch on a copy of release 1.1's sources and their synthesis, and the metal-only change made from spares in release 1.2's routed lane and top, to GDS, with the lane's views |
| `make power-finish` | release 2.0: its patch on a copy of release 1.3's sources, both levels laid out from it by release 1.0's stages, and spares laid into each, to GDS, with the lane's views; `make power-STAGE-LEVEL` runs one stage (`make power-place-lane`, say) |
| `make power-rtl-proof`, `make power-release-proof` | release 2.0's lane RTL proved equal to release 1.3's with the clock gates as enables, and release 2.0's synthesized lane proved equal to release 1.3's RTL, each with its failing case (`-case`) |
| `make power-units` | sign-off's power of releases 1.3 and 2.0 by unit, into `runs/power_units_*.txt` |
| `make grade-finish` | release 3.0: a copy of release 2.0's sources with the bench patch, both levels laid out from it at the grade's clocks by release 1.0's stages, and spares laid into each, to GDS, with the lane's views; `make grade-STAGE-LEVEL` runs one stage (`make grade-grt-top`, say) |
| `make grade-checks` | release 3.0's own checks on its final layouts (spares, views, flat timing, trees, floorplans, netlist simulations, trigger budget, reset reach, rate mux gating, M7 bound), each with its failing case |
| `make grade-path-classes-lane`, `-top` | the setup paths of a stage (`CLASS_STAGE`) by start and end unit, with depth, cell and wire delay and skew |
| `make grade-trigger`, `grade-min-period`, `grade-view-changes`, `grade-power-units`, `grade-pictures` | release 3.0's trigger budget, the paths behind the lane views' minimum periods, the view changes against release 2.0 (`runs/view_changes_3_0.txt`), power by unit, and the pictures in `runs/` |
| `make signoff` | every level from the RTL to GDS through release 3.0, then `signoff run` on release 3.0's lane and top and the project's own checks on release 3.0's layouts |
| `make signoff-earlier` | `signoff run` on the lanes and tops of releases 1.0 to 2.0, with their own checks, on the layouts that make rebuilds |
| `make handoff` | the views of release 3.0 for chip integration in `build/handoff` (doc/integration.rst); those of releases 2.0 and 1.3 with the variables that `handoff.mk` names |
| `scripts/run_benches.sh` | every bench run in the simulator, with a pass and fail tally |

`.ci/run` calls `make ci`. Build results go to `build/`. A whole
`.ci/run` from a clean clone of commit 7ddb997, with an empty build and
home folder, passed all 8 steps in 42 minutes beside a sign-off run of the
top, the top's function step taking 2,539 s of it, nearly all in the
mutant check, whose general draw stays OPEN as `signoff/pending` lists it
(run grade_resets_03). CI misses its aim of 20 minutes by the top's
mutants.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: function, clocks, resets, budgets, floorplan |
| `doc/interface.rst` | ports, buses, register maps and the outcome of requests that meet |
| `doc/constraints.rst` | clocks, modes, port budgets and every timing exception |
| `doc/verification.rst` | the testbenches, their runs and results, and the netlist simulations |
| `doc/signoff.rst` | the project's own checks after sign-off |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/release_notes_3_0.rst` | release 3.0: what changed, power against release 2.0 and why, timing, area and cells, the layout and spares, the goals, how it was signed off, what was not checked |
| `doc/release_notes_2_0.rst` | release 2.0: the plan and patch, the proofs, power, timing, area and cells before and after, the layout and spares, the goals, how it was signed off, what was not checked |
| `doc/release_notes_1_3.rst` | release 1.3: the change, the spare map, the mask list, the goals, the spares left, how it was signed off, what was not checked |
| `doc/release_notes_1_2.rst` | release 1.2: the spare plan, metal-only changes, the stage's size and goals, how it was signed off, what was not checked |
| `doc/release_notes_1_1.rst` | release 1.1: the change, the ECO's size and goals, how it was signed off, what was not checked |
| `doc/release_notes.rst` | release 1.0: what is delivered, how it was signed off, known limits |
| `eco/` | the patches of releases 1.1 and 1.3 of the RTL, model and benches, release 2.0's of the RTL alone, and release 3.0's of the benches and of the RTL's reset crossings, each applied to a copy of the sources before it |
| `spare.mk`, `flow/*/spare.mk` | release 1.2's stage and its settings |
| `metal.mk`, `flow/*/metal.mk`, `flow/*/metal_map.tcl` | release 1.3's stage, its settings and the change's map of each level |
| `power.mk`, `power_spare.mk`, `power_proof.mk`, `flow/*/power*.mk` | release 2.0's layouts, spares, proofs and own checks, and its settings; release 3.0 uses the spare stages too |
| `grade.mk`, `flow/*/grade*.mk`, `constraints/*/*_3_0.sdc`, `constraints/*/func_112.sdc`, `func_56.sdc` | release 3.0's layouts, own checks and reports, its settings and its constraints |
| `runs/` | the run table `runs.csv`, sign-off figures `signoff.csv` and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
