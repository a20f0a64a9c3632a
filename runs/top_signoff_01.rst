.. ============================================================================
.. top_signoff_01.rst : first whole sign-off run of the top
.. ============================================================================

====================================
Run top_signoff_01: top sign-off run
====================================

1. Run
======

The routed top of run top_route_08, with the routed lane of run
lane_route_04, went through a whole ``signoff run`` in all three modes on
six cores. Both layouts were copied to a folder of their own first, so that
later flow runs could not change them under the check, and the lane's own
whole run was made on the same copy (SIGNOFF PASS, 28 checks). The run's
verdict was SIGNOFF FAIL.

2. Results
==========

Timing, power and the physical checks passed: setup and hold in every mode
and corner, clocks, electrical, sdc, constrained, exceptions, placement,
grid, macros, routing, parasitics, corners, LVS, power, gate simulation and
coverage. Most FAIL lines were pending rows under which nothing failed any
more. The real failures are given in the following table.

============  =========================================================================
Check         Failure
============  =========================================================================
ir            drop/VDD 7.95% and drop/VSS 7.83% (at most 2%), 55.7 mV at
              g_slot[3].u_slot.g_bank[2].u_ram.u_macro (185.3, 201.6)
structure     64 scan lockup latches not listed; 8 scan_out nets with drivers that can
              fight
crossings     scan_in to u_lane_0.scan_in unlisted in both functional modes; an entry for
              the lanes' scan outputs that matched nothing
equiv, rtl    56 of 6,304 macro inputs differ: the lanes' scan_in pins, rewired by the
              chain stitching
bench         scan_clk toggled by the capture-mode checks with no period in the design
              file
============  =========================================================================

::

  fail drop/VDD: 7.9529 % (at most 2), 55.7 mV at g_slot[3].u_slot.g_bank[2].u_ram.u_macro
  fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers":
       scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  fail macros: 56 of 6304 macro inputs differ from the synthesised netlist: u_lane_7/scan_in[0], ...

3. Fixes
========

The scan_out nets had kept the names of the top's ports after synthesis,
while stitching hung the ports on the chains' last top flops, so a netlist
writer joined the two nets by name. A hook after placement now renames them
(8 nets). The lockup latches are listed with their reason, the scan inputs
get an entry as static inputs in the functional modes, the lanes' rewired
scan inputs are listed among the inserted ports, and the design file gives
scan_clk the period of the capture-mode runs. The IR drop is a fault of the
top grid over the macro row and is being mended in the grid script.

The run's DRC found 24 markers of one rule that stock blocks do not break,
in the grid's via arrays, and its mutant check caught 25 of 30 of the
general draw (83%, bar 85%) and 80% of the control draw:

::

  fail rule/V6.S.1-2-3: 24 of 'Min. spacing between V6 : 45nm' at (170.25, 197.76) in redshank ...
  fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

4. Checks again on the final layout
===================================

The final top layout (run top_pdn_01, with the renamed scan nets) was copied
aside and checked again with ``--only``. Structure, crossings, IR drop,
levels, equivalence and the RTL comparison passed; the lanes' rewired scan
inputs are held at 0 in the comparison, as the RTL ties them. The figures
are given in the following table.

============  ==========================================  =============
Check         Result on the final layout                  Before
============  ==========================================  =============
structure     pass, lockup latches listed                  2 failures
crossings     pass                                         3 failures
ir            pass, 1.25% on VDD, 1.28% on VSS             7.95%, 7.83%
levels        pass, with the lane's passing whole run      n/a
equiv, rtl    pass                                         56 inputs
============  ==========================================  =============

The grid, routing and DRC checks also passed on the rebuilt grid (run
top_pdn_01): its via arrays stand at least 0.1 um apart, and the 24 V6
spacing markers are gone. No second whole run of the top was made, so the
mutant check with the last bench and the record are open.
