.. ============================================================================
.. slot_count_01.rst : choice of the histogram slot count
.. ============================================================================

====================================
Run slot_count_01: slot count chosen
====================================

1. Figures
==========

The top was synthesized at the two ends of the accepted slot range, with the
lane as a black box, on the RTL of commit bf6785a and the synthesis script of
commit 425f1ad. The lane figure is its own synthesis on the same RTL (run
netsim_reset_02). The totals count eight lanes and the top's own cells.

==========  ============  ============  ============  =================
Slots       Top cells     Lane cells    Total         Off 190,000
==========  ============  ============  ============  =================
8           12,602        25,161        213,890       +23,890 (+12.6%)
4           7,407         25,161        208,695       +18,695 (+9.8%)
==========  ============  ============  ============  =================

Each slot costs about 1,300 cells and four macros. The lanes hold 94% of the
cells, so the slot count moves the total by 2.4% at most.

2. Choice
=========

The slot count stays at 8. Four slots come 5,195 cells nearer the estimate,
but the engine would then bin four samples per core cycle. The requirement
is eight samples per cycle from the selected lane without drops, and the
figure ``bench_hist_samples_per_word`` must reach 8, which only eight slots
give. The design stays about 12.6% over the estimate of 190,000 cells, mostly
because the lane is 25,161 cells against its estimate of 22,000.

3. Not checked
==============

Placement and timing were not run with four slots.
