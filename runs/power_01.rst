.. ============================================================================
.. power_01.rst : release 1.3's power by unit, the baseline of release 2.0
.. ============================================================================

===========================================================
Run power_01: release 1.3's power by unit
===========================================================

Release 2.0's plan starts from the power that the sign-off command measured
on release 1.3 in run signoff_clean_05: TT, func_106, the workload runs of
the lane and top benches on the final netlists, extracted wires. The
figures of the sign-off reports are given in the following table. The top's
macro figure holds each lane at its own run's figure (15.6719 mW in the run
that the top's check read) and each of the 32 SRAMs at the limits' 3.0 mW
with its own cell power.

=============================== ========== ==========
Figure (mW)                     Lane       Top
=============================== ========== ==========
power_mw                        15.666     246.618
internal_power_mw               10.964     15.489
switching_power_mw              4.602      5.486
leakage_power_mw                0.099      4.268
clock_power_mw                  2.988      2.901
sequential_power_mw             7.622      5.034
combinational_power_mw          5.056      6.721
macro_power_mw                  0.000      231.961
=============================== ========== ==========

``scripts/power_units`` splits the per-instance table of each run
(``power/instances.tsv``) by unit. A named instance goes to the unit of its
leading name. An unnamed cell goes to the unit of the registers, macros or
ports that its output reaches first through other unnamed cells, shared
equally where it reaches several (0.017 mW in the lane, 0.098 mW at the
top). Buffers whose loads are all clock pins, and the clock gates, form the
clock tree. Both totals equal sign-off's power_mw to 0.1 uW. The lane's
table follows, in mW, with the sequential (registers, latches and clock
gates), combinational and clock buffer shares.

================= ======= ========= ========= ======= ======= ====== ====== =====
Unit              Cells   Internal  Switching Leakage Total   Seq.   Comb.  Clock
================= ======= ========= ========= ======= ======= ====== ====== =====
level statistics  19,717  5.156     1.152     0.039   6.347   4.961  1.386  0
clock tree        296     1.102     1.851     0.016   2.969   0.010  0      2.959
capture           3,065   2.138     0.407     0.031   2.576   0.350  2.225  0
sample FIFO       1,909   0.716     0.532     0.003   1.251   0.542  0.709  0
symbol check      2,161   0.806     0.313     0.001   1.120   0.812  0.308  0
reference         853     0.400     0.311     0.001   0.712   0.330  0.382  0
error counters    2,023   0.464     0.006     0.006   0.476   0.460  0.016  0
register file     2,183   0.072     0.020     0.002   0.094   0.066  0.028  0
clock mux         60      0.040     0.009     0.000   0.049   0.029  0.020  0
receive control   143     0.048     0.000     0.001   0.048   0.048  0.001  0
resets            38      0.014     0.000     0.000   0.014   0.014  0.000  0
trigger           36      0.010     0.000     0.000   0.010   0.009  0.001  0
spares, fill, tap 29,298  0         0.000     0.000   0.001   0      0      0
sum               61,783  10.964    4.602     0.099   15.666  7.632  5.075  2.959
================= ======= ========= ========= ======= ======= ====== ====== =====

The level statistics draw 40% of the lane, and 4.96 mW of that is their
5,225 registers. The register names give the split within the unit: the
2,016 snapshot registers, on their gated clocks, draw 0.072 mW, while the
2,112 registers of the running totals draw 2.93 mW, 1.39 uW each, on the
free word clock. The totals of the seven error counters draw 0.46 mW the
same way. The capture unit's combinational share is mostly the delay cells
on the PHY inputs (specification section 5). The hold buffers of the whole
lane, 5,297 of them, draw 2.29 mW, mostly in the capture and on scan paths.
The clock tree draws 2.97 mW.

The top's table, in mW, follows. The lanes and SRAMs carry the power that
sign-off adds for them (column Added) beside their own cells' power.

=================== ======= ========= ========= ======= ======== ========
Unit                Cells   Internal  Switching Leakage Added    Total
=================== ======= ========= ========= ======= ======== ========
lane macros (8)     2,308   0.395     0.219     0.012   125.375  126.001
SRAM macros (32)    4,622   6.733     0.627     4.144   96.000   107.504
lane select         7,058   4.350     2.533     0.018   0        6.901
clock tree          358     1.233     1.601     0.018   0        2.851
slot increments (8) 6,907   1.672     0.360     0.019   0        2.051
histogram readout   1,841   0.231     0.022     0.011   0        0.263
slot readouts (8)   3,303   0.406     0.060     0.007   0        0.473
histogram control   1,542   0.183     0.007     0.010   0        0.200
lane bus            2,195   0.099     0.020     0.007   0        0.126
AXI slave           1,474   0.091     0.011     0.014   0        0.116
top registers       896     0.061     0.003     0.006   0        0.070
clock test mux      13      0.031     0.022     0.000   0        0.053
other               30,838  0.004     0.000     0.003   0        0.007
sum                 63,351  15.489    5.486     4.268   221.375  246.618
=================== ======= ========= ========= ======= ======== ========

Each slot's increment draws 0.25 to 0.27 mW and each readout 0.05 to
0.06 mW. Row "other" holds resets, lockup latches, spares, fill and taps.
The eight lanes are 51% of the top and the SRAMs 44%; the top's own logic
outside them is 13.1 mW, of which the lane select draws half. The plan of
release 2.0 therefore works on the lane (*Redshank-ED Design
Specification*, section 12).

The tables were made from the sign-off outputs of run signoff_clean_05 by
``scripts/power_units`` at commit 4a2fbad; ``make power-units`` makes them
from a build's own sign-off runs.
