# Redshank-ED

Redshank-ED is the level and linearity analyzer of a PAM4 error detector,
one hard block on ASAP7 at a 1.125 GHz core clock. Eight lane partitions
(`redshank_lane`) along the south edge each check 48 decided symbols per word
clock against a self-seeded PRBS13Q or PRBS31Q reference, count symbol and bit
errors by the eye crossed, class eight ADC samples per word by the previous
and current reference level, and drive an error trigger to the PHY. The top
(`redshank`) holds the AXI4-Lite port, the register bus to the lanes, an 8:1
lane select and a histogram engine of eight slots, each with its own
1,024-bin copy in four 128x64 register-file macros. The block is signed off
in three modes: func_106 (53.125 GBd), func_53 (26.5625 GBd) and shift.

<table>
  <tr>
    <td align="center"><img src="runs/spare_routed.png" width="480" alt="Routed top layout of release 1.2 with cells, SRAMs and the eight lanes as outlines, run spare_change_01"><br>Top, lanes as outlines (release 1.2, run spare_change_01; release 1.3 keeps every cell)</td>
    <td align="center"><img src="runs/spare_lane.png" width="83" alt="Routed lane layout of release 1.2 with its spare groups highlighted, run spare_change_01"><br>Lane, spares highlighted</td>
  </tr>
  <tr>
    <td align="center"><img src="runs/metal_top.png" width="480" alt="Change area of release 1.3 at the top: the spares used in group 08, the answer register and the new nets highlighted, run metal_change_01"><br>Release 1.3 at the top: spares used (group 08), answer register, new nets (run metal_change_01)</td>
    <td align="center"><img src="runs/metal_lane.png" width="83" alt="Change area of release 1.3 in the lane: spares used in groups 10 and 18, the trigger and read data cells and the new nets highlighted, run metal_change_01"><br>Release 1.3 in the lane</td>
  </tr>
</table>

## Status

Release 1.3 is the current release: the first metal-only change on the
tape-out base, release 1.2. In each lane, TRIG_LEVEL 0 now fires
`err_trigger` for one word clock at each loss of lock, at the edge at which
RELOCKS counts it, and no longer on errored words (specification section
6.4); LANE_ID reads 0x4C4E0101 and ID 0x52530102. Firmware that used
TRIG_LEVEL 0 for any error writes 1 on release 1.3. The RTL, model and
bench changes are `eco/release_1_3.patch` on a copy of release 1.1's
sources. `make metal-finish` lays the change into release 1.2's final
lane and top from spares alone, five at each level: every cell, fill and
spare of release 1.2 stays in place, only V1 and M2 to M6 (lane) and V1
and M2 to M7 (top) change, and timing is release 1.2's (run
metal_change_01, spare maps `runs/metal_map_lane.txt` and
`runs/metal_map_top.txt`, mask lists `runs/mask_list_lane.txt` and
`runs/mask_list_top.txt`).

Release 1.3 is signed off. `make signoff` from a clean clone of commit
1cffef0, with `build/` and HOME empty, built every level through release
1.3 in 71 minutes and passed every step but the top's record check, which
found no row of release 1.3's top in `runs/signoff.csv` yet. With the rows
committed (9f4ef4f), `make signoff` ran again on that build and gave SIGNOFF
PASS for release 1.3's lane and top and passed every one of the project's
own checks on release 1.3's layouts: the stage's bad input, the spare check
with the change's tables, the view comparison, the mask list, flat timing,
clock trees, layouts, scan shift, reset, rate switches in all eight lanes
and the trigger latency with a loss of lock (run signoff_clean_05, 69
minutes). The lane bench then gained a check that catches a surviving
mutant (e1cb81d), and the lane was signed off again at that commit on the
same build. `signoff run --release` passed on release 1.3's lane and top
there (run release_04). `make handoff` built release 1.3's views there, but
its own check of the stand-alone SDCs failed: the lane's shift SDC gives
1.97 ps less hold at FF than the mode SDC (1.0 ps allowed), so the hand-off
is not complete; the item is listed in `signoff/pending`. The clean run signed off release 1.3's two
configurations only. Those of releases 1.0 to 1.2 are signed off by `make
signoff-earlier`, which was not run on this build; they last passed in run
signoff_clean_04, and their sources, scripts and layouts are unchanged.

CI runs the function checks of release 1.3 only (lock, design, benches,
coverage and mutants of its lane and top); those of releases 1.0 to 1.2
run in `make signoff-earlier`. CI passed from a clean clone with empty HOME
at 9f4ef4f and again at e1cb81d, in 25 and 26 minutes, each beside two
sign-off runs on the machine's 15 cores (load about 20 to 25).

The change takes the top below one bar of specification section 11: its
farthest register is now 41.31 um from a complete spare group, against 30
um. No group within 40 um of the answer register leaves every register in
reach, and group 23, 61 um off, which would have, missed setup by 51 ps
(doc/release_notes_1_3.rst, section 3). Each lane keeps 29.43 um, and both
levels keep their 1% of spare gates (lane 259 of 252, top 345 of 126).

Releases 1.2, 1.1 and 1.0 stay signed off (runs signoff_clean_04,
release_03, signoff_clean_03, release_02, signoff_clean_02 and
release_01). Their RTL, benches, flow scripts and layouts are unchanged,
and `make signoff-earlier` signs off their configurations on the layouts
that make rebuilds. The release notes (doc/release_notes.rst,
doc/release_notes_1_1.rst, doc/release_notes_1_2.rst,
doc/release_notes_1_3.rst) list the limits of all four: the DRC deck runs
on a sample of windows, the kit has no LVS deck, the SRAM's timing and
power rest on its typical-only view, and the cell count is 12.6% over the
estimate.

The table gives each target of the specification against the figure of
release 1.3 in the clean run (run signoff_clean_05), or of the floorplan
run.
Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rxclk_f, rxclk_h, lane | 0.9035 and 1.8070 ns at SS, 5% OCV | setup +65.2 ps, hold +4.9 ps, all modes and corners | signoff_clean_05 |
| core_clk, axi_clk, top | 0.8889 and 1.7778 ns at SS, 5% OCV | setup +19.8 ps, hold +11.3 ps | signoff_clean_05 |
| flat timing, both levels | every mode at SS and FF | setup +15.1 ps, hold +0.8 ps | signoff_clean_05 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates | 337.4 ps (rxclk_f), 340.7 ps (rxclk_h) at SS, skew 15.0 ps | signoff_clean_05 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 386.4 ps, skew 34.2 ps; 307.0 ps, skew 18.6 ps | signoff_clean_05 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed netlists, loss-of-lock pulses included | signoff_clean_05 |
| no pulse under half of rxclk_f | 451.75 ps | every lane's shortest phase equals its own clock's half period, 20 switches in each of 8 lanes | signoff_clean_05 |
| lane symbols per word | 48 | 48 | signoff_clean_05 (bench) |
| lane samples per word | 8 | 8 | signoff_clean_05 (bench) |
| histogram samples per word | 8 | 8 | signoff_clean_05 (bench) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48% and 0.46%, top 1.43% and 1.65% (VDD and VSS) | signoff_clean_05 |
| SLVT share | 25% of cells at most | lane 20.4%, top 24.1% with the spares (release 1.1: 20.5% and 24.4%) | signoff_clean_05 |
| lane outline | 58% at the start, 8,520 um2 at most | 57.9%, 8,472.4 um2 | floorplan_01 |
| top outline | 52% at the start, 92,600 um2 at most | 52.1%, 90,497 um2 | floorplan_01 |
| spare gates | 1% of each level's synthesis cells | after release 1.3: lane 259 of 252, top 345 of 126 (release 1.2: 264 and 350) | signoff_clean_05 |
| spare reach | every register within 30 um of a complete group | after release 1.3: lane 29.4 um; top 41.3 um, **over the bar** (release 1.2: 26.8 and 27.3 um) | signoff_clean_05 |
| release 1.2 change | lane 286 to 300 cells added, top 385 to 399, none moved or removed | lane 286, top 385 added and 1 resized, 0 moved, 0 removed | signoff_clean_04 |
| release 1.3 change | no cell added, removed, resized or moved; base layers kept; nets rerouted at most 26 (lane) and 106 (top) | 0 cells changed at either level, base layers kept, 13 and 53 nets rerouted | signoff_clean_05 |
| channels | 10 um at most | 9.14 um | signoff_clean_05 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | signoff_clean_05 |
| cells | about 190,000 | 8 x 25,161 + 12,577 = 213,865 (synthesis) | signoff_clean_05 |
| spare cells | not logic of the function | 8 x 308 + 420 = 2,884 in the layouts, outside the count above | signoff_clean_05 |

The design is 12.6% over the cell estimate, because the lane has 25,161
cells against its estimate of 22,000. The slot count stays at 8, since fewer
slots would bin fewer than eight samples per cycle (run slot_count_01).
Figures that rest on the SRAM macro's typical-only timing view are
estimates.

## RTL freeze

The RTL is frozen at commit bf6785a. Later RTL changes need a reason from a
report, a review or a failing test, and none was made. The outline that 58%
in the lane and 52% at the top yield is a die of 412.776 x 219.240 um with
lanes of 49.572 x 170.910 um (specification section 10, run floorplan_01).

## Building

The tools that the project needs are `signoff` (the sign-off command), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: lock, design, bench, coverage and mutant checks of release 1.3's lane and top on the patched sources (the function checks of releases 1.0 and 1.1, whose RTL and benches are frozen, run in `make signoff-earlier`; release 1.2 changes no RTL or bench), the lane flow through global placement with the floorplan check, the equivalence proof of the placed lane, the early sign-off run of each level, and a reading of every release's configurations |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement |
| `make eco-lane`, `make eco-top` | each level through detailed routing and the ECO stage on the routed database |
| `make finish-lane`, `make finish-top` | each level to GDS, with the lane's abstract and timing views (release 1.0) |
| `make eco-finish` | release 1.1: the patch of `eco/` on a copy of the sources, its synthesis, and the change laid into release 1.0's routed top, to GDS |
| `make spare-finish` | release 1.2: the spares and the scan swap laid into release 1.0's routed lane and release 1.1's routed top, to GDS, with the lane's views |
| `make metal-finish` | release 1.3: its patch on a copy of release 1.1's sources and their synthesis, and the metal-only change made from spares in release 1.2's routed lane and top, to GDS, with the lane's views |
| `make signoff` | every level from the RTL to GDS through release 1.3, then `signoff run` on release 1.3's lane and top and the project's own checks on release 1.3's layouts |
| `make signoff-earlier` | `signoff run` on the lanes and tops of releases 1.0 to 1.2, with their own checks |
| `make handoff` | the views of release 1.3 for chip integration in `build/handoff` (doc/integration.rst) |
| `scripts/run_benches.sh` | every bench run in the simulator, with a pass and fail tally |

`.ci/run` calls `make ci`. Build results go to `build/`.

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
| `doc/release_notes_1_3.rst` | release 1.3: the change, the spare map, the mask list, the goals, the spares left, how it was signed off, what was not checked |
| `doc/release_notes_1_2.rst` | release 1.2: the spare plan, metal-only changes, the stage's size and goals, how it was signed off, what was not checked |
| `doc/release_notes_1_1.rst` | release 1.1: the change, the ECO's size and goals, how it was signed off, what was not checked |
| `doc/release_notes.rst` | release 1.0: what is delivered, how it was signed off, known limits |
| `eco/` | the patches of releases 1.1 and 1.3 of the RTL, model and benches, each applied to a copy of the sources before it |
| `spare.mk`, `flow/*/spare.mk` | release 1.2's stage and its settings |
| `metal.mk`, `flow/*/metal.mk`, `flow/*/metal_map.tcl` | release 1.3's stage, its settings and the change's map of each level |
| `runs/` | the run table `runs.csv`, sign-off figures `signoff.csv` and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
