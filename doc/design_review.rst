.. ==========================================================================
.. design_review.rst : review findings and the runs that cover them
.. ==========================================================================

============================
Redshank-ED Design Review
============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second reading of the plan added
cases S1 to S3. Each finding is listed in the following table with its
severity, the fix now in the specification, and the test or run that covers
it. A run named "lane bench" or "top bench" is a run of the self-checking
testbench of that level, named by its plusargs. The status column says
whether that run has been made and passed, and names the open item
otherwise. Bench runs are those of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Slot 3 hits bin 0x19A and, one word later, bin 0x19B. Both lie in row
       77 of bank 1, so the second read meets the first write and a
       bin-compare bypass is not taken.
     - serious
     - Forwarding on the row (bin[9:1]) from a 64-bit image of the last row
       written, whole rows written with the mask set. The SRAM model returns X
       for a read of the row being written (specification 7.3).
     - top bench ``test=hazards``
     - passes
   * - O2
     - Select and START written back to back while the tree still holds
       words of the old lane, which are then binned into the new run.
     - moderate
     - Each tree word carries a 3-bit lane tag, and slots bin only words of
       the run's lane (specification 7.2).
     - top bench ``test=select``
     - passes
   * - O3
     - axi_rst_n alone returns RATE to 0 under a running 26.5625 GBd lane, so
       the lane samples each word twice and fires the trigger.
     - moderate
     - Controls are held on the receive side, cleared only by rx_rst_n and
       loaded by handshake (specification 6.7).
     - lane bench ``test=axi_reset``, top bench ``test=axi_reset``
     - passes
   * - O4
     - Lane PHY ports without a buffer fail the electrical check when the
       lane is signed off alone.
     - moderate
     - Every lane signal port gets a buffer, and the capture and trigger
       flops stand near the south edge.
     - lane sign-off ``electrical`` and ``clocks`` (first full pass)
     - passes (run lane_signoff_01)
   * - L1
     - RATE written back to 0 one cycle after a write of 1, or axi_rst_n in
       that window, turns both mux enables on and makes runt pulses.
     - serious
     - The applied select changes only after the last switch has completed,
       RATE_BUSY shows a switch, and no reset of one domain alone changes
       the applied select during a switch (specification 6.7).
     - lane bench ``test=rate`` and ``test=axi_reset``, top bench
       ``test=axi_reset``; netlist rate-flip simulation (first full pass)
     - passes (runs netsim_rate_01, netsim_reset_02)
   * - L2
     - A synchronous reset on the mux enables stops the word clock during
       rx_rst_n, so the word domain's resets never act and the FIFO pops
       stale words.
     - serious
     - The enable flops have no reset and settle within four source cycles.
       Each FIFO side stays in reset until it has seen the other side's
       reset. Each reset's minimum length covers the switch gap
       (specification 3).
     - lane bench ``test=rx_reset``, ``test=core_reset`` and
       ``test=all_resets``; four-state check after reset (first full pass)
     - passes (run netsim_reset_02)
   * - L3
     - In func_53 the top times the lane's Liberty view with rxclk_f arcs
       against rxclk_h's output delay, and all eight triggers fail.
     - moderate
     - Each top mode disables the view's arcs of the rate not in use.
     - top sign-off timing in func_53 and flat timing (first full pass)
     - top func_53 timing passed (run top_signoff_01); flat timing passes (run signoff_checks_02)
   * - L4
     - The peak bin of a clean eye reaches 2^32 in 62 s at 53.125 GBd and
       wraps silently.
     - moderate
     - A run bins at most 2^32 - 1 words. The increment still saturates and
       sets a sticky SAT flag per slot (specification 7.1).
     - top bench ``test=run_limits``; the saturation itself is not
       reachable by a legal short stimulus, so the SAT flag is only seen at 0
     - passes; SAT set is not reached
   * - B1
     - Measured against the lane's clock pin, the PHY inputs miss hold at the
       top by the clock insertion.
     - serious
     - PHY budgets refer to the lane's clock pin. The lane delays its PHY
       inputs by hold cells and keeps the word clock insertion near 250 ps.
     - lane sign-off hold on phy_* at FF in both functional modes (first
       full pass)
     - passes (runs lane_signoff_01, signoff_checks_02)
   * - B2
     - Ungated macro clocks draw about 6 mW per macro before sign-off's
       3 mW, about 290 mW in the macro row.
     - serious
     - Each macro's rclk and wclk pass a clock gate enabled by its bank's
       registered enable.
     - top RTL (clock_gate in sram_128x64); top power and ir checks (first
       full pass)
     - power passes; IR drop 1.25% after the grid fix (runs top_signoff_01, top_pdn_01)
   * - B3
     - East-west buses planned on M7, which is vertical, overflow a 5 um
       select band.
     - serious
     - A 10 um select band carries the buses on M2, M4 and M6. Lane read data
       is combined by an OR chain (34 wires). Half of M6 over the macro row
       stays free of straps.
     - top global-route congestion map (first full pass)
     - map committed, select band the only crowded region (run top_route_06)
   * - B4
     - Rows of the 8 um logic strips are shorter than 14 um and get no tap
       cells from the kit's step.
     - moderate
     - The floorplan script places a tap at the end of every strip row.
     - ``signoff run --early`` tap rule at the top; floorplan check
     - passes (run top_gp_01)
   * - B5
     - The cell ceiling is twice the estimate, so the size check does not
       protect the lane outline.
     - moderate
     - The lane outline is derived from the synthesized area at 58%.
     - first synthesis record in runs/
     - done (run lane_gp_01)
   * - S1
     - The plan does not say which symbol each ADC sample measures, nor the
       time order of the symbols, so RTL, model and bench could share a wrong
       mapping.
     - serious
     - Symbol 0 is the earliest, and sample i measures symbol 6i
       (interface 2.1 and 2.2). The model and the bench drive the PHY from
       that table.
     - every lane and top bench run with statistics or bins
     - passes
   * - S2
     - axi_rst_n alone during a run returns the lane select to 0, and the
       engine then bins lane 0 words into a lane 5 histogram.
     - moderate
     - The run's lane and length are core_clk copies loaded at START and
       cleared only by core_rst_n.
     - top bench ``test=select`` and ``test=axi_reset``
     - passes
   * - S3
     - core_rst_n asserted behind an accepted window read leaves the AXI port
       waiting forever.
     - moderate
     - The access ends with SLVERR and any late reply is discarded. Lane
       registers never wait for the receive side.
     - top bench ``test=core_reset``
     - passes since the fix of the AXI response

2. Review of the top without a north strip
==========================================

The floorplan change that drops the top's north strip (specification
section 10, runs floorplan_01 and top_route_10) was reviewed once from the
specification and the change alone. Each finding is listed in the following
table with its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The SRAM grid's 1 um halo above the macros overlaps the two rows
       under the north edge, whose rails and straps are then cut or left
       stranded.
     - serious
     - The SRAM grid's halo above and below is that of the rows, 0.54 um.
     - sign-off grid and IR checks of the top
     - grid passes, drop 1.43% on VDD and 1.65% on VSS (run top_signoff_04)
   * - F2
     - The AXI slave, top registers and readout tree cannot stand under the
       AXI pins, because two SRAMs stand there and the middle strips hold
       only about 262 um2 of cells.
     - serious
     - The logic is placed over the select band, the strips and the two
       north rows. The rows hold 4,120 um2 of cells after routing, 58% of
       the rows.
     - detailed routing and timing of the top
     - routed with no marker, setup +19.8 ps at sign-off (runs top_route_13
       and top_signoff_04)
   * - F3
     - The stated row heights are not whole rows, and the select band loses
       a row.
     - moderate
     - Port strip 2.16 um and select band 9.18 um. The specification gives
       the measured rows: 6 in the port strip, 28 in the select band and 2
       along the north edge.
     - floorplan DEF
     - done (run top_route_10)
   * - F4
     - The thinner select band has fewer east-west tracks and more logic.
     - moderate
     - Less capacity held back in the select band for detailed routing
       (0.25, 0.25 and 0.15 of M2, M4 and M6), so that through traffic stays
       off the middle SRAMs.
     - global and detailed routing of the top
     - 169 markers with the old shares (run top_route_09), none now (run
       top_route_10)
   * - F5
     - The IR-drop figure comes from another grid and die.
     - moderate
     - The drop is measured again on the new layout. A first run dropped
       9.6% on VSS near the north edge, which one more M6 strap pair along
       the north rows cured.
     - sign-off IR check of the top
     - 1.43% on VDD and 1.65% on VSS against 2.0% (run top_signoff_04)
   * - F6
     - The reset ports' zero input delays name core_clk for rx_rst_n, and a
       zero minimum delay could bring hold repair onto the reset nets.
     - moderate
     - Each port takes the core clock domain whose period bounds it. The
       reset ports keep their false hold paths, so no hold check is made.
     - placement report of the unconstrained endpoints
     - only the lanes' test_mode pins are listed (run top_route_10)
   * - F7
     - The row area and fill figures cannot be reproduced.
     - minor
     - The specification gives the row area of the floorplan DEF and the
       cells after routing.
     - floorplan and final DEF
     - done (run top_route_10)
   * - F8
     - "Where no pin needs it" is wrong for the lanes, whose PHY and bus
       pins lie on their south and north edges.
     - minor
     - Reworded: those pins are reached on M5 from outside the rows.
     - detailed routing of the top
     - routed with no marker (run top_route_10)
   * - F9
     - Only 2.33 um separate the die edge from the SRAM tops, where about
       110 AXI and clock nets must turn.
     - minor
     - None needed.
     - global and detailed routing of the top
     - no marker there (run top_route_10)
   * - F10
     - The floorplan script's message and comment do not match what it does.
     - minor
     - Message and comment reworded.
     - floorplan log
     - done

3. Review of START with CLEAR
=============================

The change of release 1.1 to the histogram engine's control (specification
section 7.7) was reviewed once from the specification and the change alone,
with a small simulation of the two changed modules. No finding showed a
wrong result. Each finding is listed in the following table with its
severity, the fix and the bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A read that acts at edge e returns the state left by edge e - 1, so
       a HIST_STATUS read at edge 130 returns CLEARING 1, not the table's
       RUNNING 1 for edge 130.
     - medium
     - The specification says that a request sees the state of the edge
       before it, and that the first read to see RUNNING acts at edge 132.
     - start_clear (every even edge from 8 to 132)
     - done
   * - R2
     - The interface's row for HIST_STATUS during the clear gives RUNNING 1
       after it, but a length of 0 gives DONE 1 and a cancelled run all 0.
     - medium
     - Both cases added to the row.
     - start_clear (length 0, STOP during the clear)
     - done
   * - R3
     - axi_rst_n asserted after the HIST_CTRL request is raised: the write
       is still performed and only its response is lost, which was not
       stated.
     - medium
     - Stated in the table of section 7.7, with the advice to read
       HIST_STATUS after axi_rst_n.
     - start_clear_resets (axi_rst_n around the write)
     - done
   * - R4
     - Rows 0 to m - 1 names a row 128 for m = 129, and the slot's
       behaviour at the reset edge was not stated.
     - low
     - All 128 rows for m of 128 or more, and the slot writes the row that
       it holds at edge m + 1 and no row after it.
     - start_clear_resets (core_rst_n in each clear cycle, m = 0 to 129)
     - done
   * - R5
     - "Every other combination gets SLVERR" reads as refusing a write of 0.
     - low
     - A write of 0 gets OKAY and does nothing.
     - start_clear (other HIST_CTRL values)
     - done
   * - R6
     - core_rst_n after edge 0 and before the write's response: rows are
       cleared although the write ends with SLVERR.
     - low
     - Stated, with the advice to clear again after the release.
     - start_clear_resets (core_rst_n in each clear cycle)
     - done

4. Review of the loss-of-lock trigger
=====================================

The change of release 1.3 to the lane's trigger and to both identifiers
(specification section 6.4, port and register map sections 2.3, 6 and 7)
was reviewed once, before its patch was written, from the specification and
the change alone. The review worked TRIG_LEVEL 0 and 1 around a loss of
lock, TRIG_LEVEL loads at the word of a loss of lock and one word either
side, TRIG_EN toggles, pattern and rate changes and rx_rst_n at each of the
four bad words, SNAPSHOT and CLEAR at the fourth bad word, repeated losses
of lock, and the latency. Each finding is listed in the following table
with its severity, the settlement and the bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Settlement
     - Covered by
     - Status
   * - L1
     - Firmware written for releases 1.0 to 1.2 that uses TRIG_LEVEL 0
       for "any error" (CTRL = 0x4) gets no error pulse on release 1.3.
       The review proposed TRIG_LEVEL 63, which never fires on errors, for
       the new function instead.
     - high
     - Kept at 0, which the change gives the new meaning. Section 6.4 and the
       register map say that such firmware writes 1, and that LANE_ID's
       FUNCTION field tells the releases apart. The risk is listed in the
       release notes of 1.3.
     - trigger_errors (level 0 fires on no errored word; level 1 on every
       one), trigger_lock (LANE_ID)
     - accepted risk
   * - L2
     - Loss of lock was defined as "each event that RELOCKS counts", and a
       CLEAR or SNAPSHOT at the fourth bad word left it open whether the
       pulse still comes.
     - medium
     - Loss of lock is defined by section 6.2. A CLEAR at the fourth bad
       word keeps its RELOCKS increment, a SNAPSHOT there takes the count
       from before it, and neither changes the trigger.
     - trigger_lock (commands in flight at the fourth bad word)
     - done
   * - L3
     - A pattern or rate change "during or at the fourth bad word" had no
       edge: which of the return to SEARCH and the loss of lock comes
       first was not said.
     - medium
     - Section 6.4 gives it by the load's word m: a PATTERN change returns
       to SEARCH at the end of word m, a RATE change at the end of word
       m + 1, and rx_rst_n before the trigger edge of the fourth bad word
       clears the pulse.
     - trigger_loads (rx_rst_n at each edge from the first bad word to the
       trigger edge; pattern and rate loads swept over nine words round the
       bad words)
     - done
   * - L4
     - Section 6.7 said that words received between a CTRL write and its
       load are checked against the old controls, while section 6.4
       applies the new TRIG_EN and choice to a word already in the
       pipeline.
     - medium
     - Section 6.7 now says this of PATTERN and RATE only, and refers
       TRIG_EN and TRIG_LEVEL to the load's word of section 6.4.
     - trigger_loads (level loads), trigger_errors (TRIG_EN loads)
     - done
   * - L5
     - A load from 0 to N of 2 or more fires on a single symbol error at
       the load's word, since that word is judged against the old
       threshold of 1.
     - medium
     - Stated in section 6.4, with the write sequence (TRIG_EN 0 with the
       new level, then TRIG_EN 1) that avoids it.
     - trigger_loads (0 to N at word m fires on one error, not at m + 1),
       trigger_errors (the write sequence)
     - done
   * - L6
     - Errored words in a row give one high level, so rising edges do not
       count events; a 1 to 0 load at the fourth bad word joins the
       error pulses and the loss-of-lock pulse.
     - low
     - Section 6.4 says that events in consecutive words give one high
       level, and that at level 0 losses of lock are at least eleven words
       apart.
     - trigger_lock (losses of lock eleven words apart), trigger_loads
     - done
   * - L7
     - "Firmware tells the releases apart by REVISION" was not true of
       releases 1.1 and 1.2, which read the same.
     - low
     - The register map gives ID and LANE_ID of each release in a table.
     - trigger_lock (LANE_ID and its fields), top bench reads of ID and
       LANE_ID
     - done

The review also worked the latency (at most 4.62 word clocks from the
fourth bad word at the pins), levels 0 and 1 around a loss of lock, TRIG_EN
toggles, a failed verify and losses of lock with TRIG_EN 0, without a
finding.

5. Review of the power plan
===========================

Release 2.0's plan (specification section 12) puts a clock gate on each
segment of every accumulator of the lane and touches the clock tree, so it
was reviewed before its patch was written, from the specification and the
plan alone. The review worked a gated segment through a rate switch, an
rx_rst_n, a SNAPSHOT and a CLEAR, a carry in the word of each; scan shift
and capture through the new gates; hold at FF between free and gated
registers in both directions; setup of the gate's enable at SS; the clock
tree at both rates; and recomputed the plan's counts and saving. Each
finding is listed in the following table with its severity, the
settlement and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Settlement
     - Covered by
     - Status
   * - P1
     - A gate of 12 to 16 registers delays its clock by 75 to 95 ps at SS,
       more than the 80 ps skew limit. If the tree builder treats the gate
       as a leaf, the gated registers are late, and free-to-gated scan
       links miss hold at FF; if it delays the free branches instead,
       insertion nears the 350 ps limit.
     - high
     - The tree builder balances each gate's branch with the free ones
       from the gate's input. Section 12.2 gives the measured insertion
       and skew of the word clock at both rates and hold at FF, and both
       levels keep the limits of section 9.4.
     - sign-off clocks and slack checks of release 2.0's lane (all modes,
       SS and FF), lane clock tree check, flat timing
     - done (runs power_gating_01, signoff_clean_06)
   * - P2
     - No simulation reaches a carry into the upper segments (segment 1
       of COUNT after about 8,192 words, segment 2 after about 3.4 x 10^7),
       so a wrong enable there passes every bench and netlist run, and the
       netlist equivalence compares with release 2.0's own RTL only.
     - medium
     - A formal proof that release 2.0's lane RTL equals release 1.3's,
       with each clock gate modelled as an enable, and a failing case on an
       enable without its restart term.
     - make power-rtl-proof and power-rtl-proof-case
     - done (runs power_gating_01, signoff_clean_06)
   * - P3
     - The gates and their enable logic add about 1.6% of cell area, so at
       the stock utilization the lane grows a row and the top with it,
       breaking the drop-in outline.
     - medium
     - The lane keeps release 1.3's outline (49.572 x 170.91 um), and the
       utilization rises from 58% to 58.7% (section 12.2).
     - sign-off frozen check (outline, pins, pin order, ports) at both
       levels, floorplan checks in CI and make signoff
     - done (runs power_gating_01, signoff_clean_06)
   * - P4
     - With the gates the lane's synthesis count rises, so 22 spare groups
       no longer leave one group over the 1% bar.
     - low
     - Release 2.0's lane takes 23 groups (276 gates against 256), counted
       from its own synthesis (section 11.3).
     - spare check of release 2.0
     - done (runs power_gating_01, signoff_clean_06)
   * - P5
     - "A carry comes once in thousands of words" is false for SUM and
       SQUARES: segment 0 of SQUARES can carry every 42 words.
     - low
     - Section 12.1 gives the carry rates by accumulator. The saving
       changes by less than 0.01 mW.
     - none needed
     - done
   * - P6
     - "The enable logic is observed through the chains" holds only in
       part: a stuck-at-1 on an enable makes its segment load its own value,
       which no capture can see.
     - low
     - Section 12.3 says that such a fault is redundant and untestable.
       No ATPG is run for this block.
     - none
     - done

The review also worked a gated segment through a rate switch (the mux
output rests low, so the gate's latch holds a stable enable), through
rx_rst_n, SNAPSHOT and CLEAR (the gate is enabled in the word that restarts
the segment, and a segment gated off holds the value that the snapshot
copies), zero, code-0 and non-zero increments that add nothing, the carry
register on the free clock, scan shift, setup of the enable path at SS
(about 450 ps of slack) and both rates, without a further finding.

6. Findings on the speed grade's plan
=====================================

Release 3.0's plan (specification section 13) lays both levels out anew
at faster clocks from release 2.0's RTL, with one RTL change, the reset
mend of section 13.11 (findings G6, G9 and G10). Its findings are listed in the
following table with their severity, the settlement and the run that
covers each. No pipeline change was made (finding G3), so no review of
the architecture was needed. Findings G6 to G10 were found after release
3.0's first layout, in its design and in the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - No.
     - Failing case
     - Severity
     - Settlement
     - Covered by
     - Status
   * - G1
     - axi_clk at 1.6666 ns is exactly twice core_clk's 0.8333 ns. Were it
       rounded to 600 MHz on its own, the core to axi_clk paths, which
       are timed as single-cycle paths between related clocks, would see
       their edges drift.
     - medium
     - The constraints give axi_clk as exactly twice core_clk's period with
       aligned edges, and sign-off relates the two clocks. The paths
       between them are timed at SS in every functional mode.
     - top path classes of the routed layout (core_clk to axi_clk +93.6
       ps, axi_clk to core_clk +59.9 ps at SS) and flat timing
       (axi_clk group +94.7 ps in func_112 at SS)
     - done (run grade_place_01)
   * - G2
     - The trigger is due 529.0 ps after the edge at the lane's clock pin,
       less than the tree's insertion limit of 350 ps plus the flop's
       delay to the pin.
     - high
     - Section 13.5 sets the tree's own target at 330 ps. The lane's
       err_trigger slack is measured in func_112 at SS on the routed lane.
     - make grade-trigger: the word clock reaches the trigger flop at
       299.7 ps, the trigger reaches its pin at 433.7 ps, +95.3 ps of
       slack in func_112 at SS
     - done (run grade_place_01)
   * - G3
     - The slot increment with its same-bin forwarding leaves about 490
       ps at 833.3 ps for select, forwarding, increment and write fan-out,
       where release 2.0's final top can have used up to about 530 ps.
     - high
     - The first placement's path classes decide whether the pipeline
       changes. At global route the slot loop had -3.1 ps over 512
       endpoints, within reach of the router and the ECO, and was not the
       worst class. The RTL stays release 2.0's.
     - path classes of the first layout at global route and after routing
       (slot loop +21.9 ps at SS routed)
     - done (run grade_place_01)
   * - G4
     - The top's draw of mutants leaves release 2.0's survivors, whose
       item stays in signoff/pending, so the top's release run cannot
       pass.
     - medium
     - The item is listed for release 3.0's top with release 2.0's causes
       (run mutants_04); the draw on the reset mend's RTL leaves the same
       six survivors. The top is handed off from its SIGNOFF OPEN run, and
       its release run is not made.
     - sign-off of release 3.0's top; the top's release run is not made
     - open (listed in signoff/pending, run grade_resets_01)
   * - G5
     - Release 2.0's power goals do not hold at faster clocks.
     - low
     - The goals are scaled by each clock's frequency, with the SRAMs'
       added power and leakage unscaled: 14.93 mW a lane and 242.0 mW for
       the top (section 13.10).
     - power check of release 3.0's sign-off at both levels: 13.886 mW a
       lane and 233.585 mW for the top
     - done (run grade_resets_01)
   * - G6
     - A reset synchronizer's output, asserted asynchronously, was used as
       data by axi_clk logic that the reset does not clear: at the top
       the core reset into the AXI response code, read data and recorded
       assertion, in the lane the receive reset into the read data, the
       write refusal and the error flag, and ``smp_valid`` gated by a
       reset. An assertion just before an edge could split one response
       (OKAY with some data bits 0, or SLVERR with data) or lose the
       recorded assertion.
     - high
     - Each assertion reaches the reading domain through two synchronizing
       flops before any logic uses it, and ``smp_valid`` is the FIFO's
       valid register (``eco/release_3_0_resets.patch``, specification
       section 13.11, which gives the figures that moved). The lane's
       reset crossing entry covers only registers that the reset clears.
     - own reset reach check (lane 68 and top 38 failing endpoints before,
       none after), the benches at the figures of section 13.11
     - done (run grade_resets_01)
   * - G7
     - Every signed-off functional mode held the enables of the rate mux's
       AND gates by case analysis, so the clock-gating setup and hold
       checks there, on which the no-runt rule of section 2.2 rests, were
       timed in no mode.
     - medium
     - func_112 and func_56 stop the idle rate's clock at its AND gate's
       output instead, so both gating checks are timed at SS and FF, and
       the crossing entries cover the enable synchronizers again. Releases
       1.0 to 2.0 keep their modes.
     - own rate mux gating check (no check timed before; setup +79.9 and
       +443.9 ps, hold +261.5 and +281.1 ps after, and negative with an
       enable delayed past half its clock's period)
     - done (run grade_resets_01)
   * - G8
     - The floorplan check passed an M7 reservation of 30% of the die
       width, under the third that the chip keeps.
     - low
     - The bound is one third.
     - the routed top narrowed to 30.9% fails on the M7 line alone
     - done (run grade_resets_01)
   * - G9
     - Registers that a reset changes at its assertion were read whole by
       a clock domain that sees the reset only through its synchronizer
       or not at all: the lane's snapshot copies and CTRL by the register
       file, the sample FIFO's entries and sample bus by the top, the
       core's answer by the top registers, and HIST_LANE and HIST_WORDS
       by the core side. A read met by a reset could return a value that
       was neither the old one nor 0, such as a class's last increment,
       and a START met by axi_rst_n could run with a length of 0.
     - high
     - Data that another domain takes whole keeps its value through a
       reset, or clears from the synchronized reset at one edge of its
       own clock (specification section 13.11): the snapshot clocks run
       only in a SNAPSHOT and the register file masks the copies until
       the next one, the FIFO's entries, the sample bus and the core's
       answer take no reset, and HIST_LANE and HIST_WORDS clear through
       two synchronizing flops.
     - lane bench run ``snapshot_reset`` (fails on the RTL before, passes
       after); the reset reach check's reader rule, which fails release
       2.0's netlists on each of these registers
     - done (run grade_resets_02)
   * - G10
     - The register file unmasked the snapshot copies when it accepted a
       SNAPSHOT write, not when the receive side took it. A write that
       axi_rst_n cut off before its request reached the receive side left
       the copies of a SNAPSHOT from before the last receive reset
       readable, or the power-up values of copies that no SNAPSHOT had
       loaded.
     - high
     - The mask clears only when the register file sees the receive side
       busy with a command that holds SNAPSHOT (specification section
       13.11). A command that either reset removes before then leaves the
       copies reading 0.
     - lane bench run ``axi_reset``, test ``snapshot_cut`` (fails on the
       RTL before, passes after)
     - done (run grade_resets_03)
