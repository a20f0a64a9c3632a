.. ============================================================================
.. eco_02.rst : SLVT share step of the ECO stage and the open-endpoint rule
.. ============================================================================

==================================================================
Run eco_02: SLVT share in the ECO stage, and their failing cases
==================================================================

1. SLVT share
=============

The ECO stage swaps SLVT data buffers with at least 30 ps of setup slack to
LVT of the same footprint, in batches of 50, until the share of SLVT cells
is 24.5%. A batch is taken back if the worst setup slack of any corner falls
under the flow's margin (or under its value before, where that was lower)
or hold falls under zero. The stage fails when the share stays over the
limit. The runs on copies of the final top (folder ``/var/cache/badcase``)
are given in the following table.

=================== ============== ============= ============================
Limit               Buffers to LVT Share after   Result
=================== ============== ============= ============================
24.5% (the flow's)  400            24.46%        passes, no violation
10%                 5,200          9.93%         passes, no violation
1%                  6,401          6.30%         fails, two batches taken
                                                 back (setup -16.2 and
                                                 -70.3 ps)
=================== ============== ============= ============================

.. code-block:: text

   eco: batch at 6900 taken back, setup -70.3 ps, hold 10.9 ps
   eco: 6401 buffers to LVT, SLVT share now 6.30%
   Error: eco.tcl, 319 eco: SLVT share 6.30% stays over 1%

The run at 10% shows that the top could give up most of its SLVT buffers
with no timing violation, which would lower its leakage. The stage stops at
the specification's limit, and the lower share was not taken further.

2. Unconstrained endpoints
==========================

The placement report stops the flow on an unconstrained endpoint unless
PLACE_OPEN_ENDPOINTS names it. With the top's entry (``u_lane_*/test_mode``)
emptied on the command line, the placement stage of the same copy failed:

.. code-block:: text

   place_report: 0 unconstrained endpoints named in PLACE_OPEN_ENDPOINTS
   Error: global_place.tcl, 78 place_report: 8 unconstrained endpoints, such as u_lane_0/test_mode u_lane_1/test_mode ...
