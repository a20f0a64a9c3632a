.. ==========================================================================
.. release_notes.rst : release 1.0 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 1.0
===============================

1. Release
==========

Release 1.0 delivers Redshank-ED, the level and linearity analyzer of the
PAM4 error detector, as one hard block on ASAP7 with eight hardened lane
partitions under a top that holds the AXI4-Lite port, the lane select and
the histogram engine. The block closes at a core clock of 1.125 GHz in the
modes func_106 (53.125 GBd), func_53 (26.5625 GBd) and shift. The figures of
this release come from the runs named in section 3, made at commit
2a91947 on the RTL frozen at commit bf6785a.

2. Deliverables
===============

``make handoff`` builds the views for chip integration from a clean
checkout, as *Redshank-ED Integration Notes*, section 9, lists them. They
are given in the following table.

==================================== ==========================================
View                                 Content
==================================== ==========================================
GDS                                  lane, and top with the lane merged and the
                                     SRAMs as the kit ships them
LEF                                  lane abstract and top abstract, with the
                                     M7 reservation open
Liberty                              lane and top at SS, TT and FF, one corner
                                     a session
netlists                             both levels, with and without supply pins
SPEF                                 both levels, one extraction corner that
                                     serves SS and FF
SDC                                  func_106, func_53 and shift at each
                                     level, written from the final database
==================================== ==========================================

Nothing built is kept in the repository. The sources, constraints, flow
settings, benches and documents are.

3. Sign-off
===========

The sign-off command judged both levels, whole, in all three
modes. The runs of this release are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
signoff_clean_01        ``make signoff`` from a clean checkout, both      lane PASS, top
                        levels and the project's own checks               FAIL on the
                                                                          record of power
signoff_clean_02        the same, after the top's power was recorded      PASS at both
                        with the lanes counted                            levels, every
                                                                          own check passes
release_01              ``signoff run --release`` on each level           PASS at both
                                                                          levels
======================= ================================================= ==============

The project's own checks add flat timing of the eight routed lanes under
the routed top, the clock trees of both levels, the routed layouts against
the floorplan, scan shift, the four-state reset, the rate switch netlist
simulations of one lane and of all eight lanes in the top, and the trigger
latency (*Redshank-ED Sign-off Checks*).

4. Known limits and estimates
=============================

* The SRAM macro has a typical view only. Every arc through an SRAM, at any
  corner, is an estimate, and the top's Liberty carries a 5% surplus on it.
* The kit's extraction rules have one corner, so the SPEF of the slow and
  the fast corner is the same file.
* The kit has no LVS deck. Sign-off traced the layout's metal to the cells'
  pins, and the SRAMs are black boxes with their LEF pins.
* The DRC deck ran on a sample of windows: 185 of the top's 924 and 36 of
  the lane's 90.
* The whole block draws 246.6 mW in the top's power check of run
  signoff_clean_02 (func_106, TT, workload run), with each of the eight
  lanes counted at the 15.67 mW of its own run. The top's drop takes the
  same lane power and is 1.43% on VDD and 1.65% on VSS, within the top's
  share of 2.0%. Each lane's own drop (0.48% on VDD, 0.46% on VSS) adds to
  it, for at most 1.91% and 2.11% of the 3% limit. Power and drop rest on
  the SRAM's typical view with 3 mW for each SRAM, so they are estimates.
* Flat timing holds with +0.8 ps of hold at FF on the lanes' PHY inputs,
  where the top's clock port buffer delays the word clock more than its data
  port buffer delays the data.
* Survivors of the mutant checks that no legal stimulus reaches are listed
  in *Redshank-ED Verification Plan*, section 8.
* The cell count is 12.5% over the estimate of 190,000.
