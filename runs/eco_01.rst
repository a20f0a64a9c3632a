.. ============================================================================
.. eco_01.rst : first runs of the ECO stage
.. ============================================================================

=======================================
Run eco_01: ECO stage on routed layouts
=======================================

1. Cause
========

The only repair after detailed routing ran inside the route stage, as the
router's repair on extracted wires. On the last routed layouts it changed
nothing. The lane had nothing to repair (by the repair's own extraction,
setup +4.3 ps and hold +6.8 ps). At the top the repair tried three rounds
for pins near their slew and load limits, undid each of them because setup
fell to about -0.4 ns, and so took 97 of the stage's 124 seconds:

::

  route_finish: 0 violations left after repair
  Took 97 seconds: source /work/main/tools/route_finish.tcl

2. Fix
======

The repair left the route stage, which now only routes and mends markers.
The new eco stage checks the routed database and repairs only what fails, as
the sign-off checks document describes in its section on the ECO stage.

3. Routed layouts
=================

The stage ran on copies of the routed lane (route stage of 19:59) and the
routed top (20:36), with the stamps of the earlier stages made by hand for
the copies. Both passed unchanged:

::

  eco: before ECO: 0 violations (0 setup and 0 hold endpoints by corner)
  eco: no violation, database unchanged

The worst slack of each level at each corner is given in the following
table.

======  ======  ==============  =============
Level   Corner  Setup           Hold
======  ======  ==============  =============
lane    SS      +4.3 ps         +28.6 ps
lane    FF      +188.1 ps       +3.2 ps
top     SS      +33.0 ps        +45.3 ps
top     FF      +232.5 ps       +13.2 ps
======  ======  ==============  =============

The lane's stage took 7.6 s. The top's took 4 s inside a make call of 65.5 s,
which also ran the lane's finish and views stages on the copy.

4. Test databases
=================

A script in the build folder slowed the routed database without touching a
wire. It turned up to six cells on each of the worst setup paths from SLVT
to LVT and every cell of the worst hold paths into SLVT, since the flavours
share their layout. The hold case turned only the hold paths. The figures
before and after the ECO are given in the following table, with the count of
failing endpoints over both corners.

==========================  ===================  ===================  ======================
Figure                      Lane, setup and      Lane, hold           Top, setup and
                            hold                                      hold
==========================  ===================  ===================  ======================
Setup at SS, before         -61.1 ps (13)        +4.3 ps              -47.0 ps (12)
Hold at FF, before          -9.4 ps (27)         -25.2 ps (29)        -8.5 ps (4)
Hold at SS, before          -1.2 ps (2)          -10.6 ps (4)         +9.3 ps
Cells added or changed      757                  634                  199
Nets routed again           1,385                1,226                378
Routing violations left     0                    0                    0
Setup at SS, after          -3.2 ps (1)          +4.2 ps              +24.0 ps
Hold at FF, after           +10.0 ps             +10.0 ps             +10.5 ps
Hold at SS, after           +22.8 ps             +22.6 ps             +27.1 ps
Stage                       failed               passed               passed
Time                        15.4 s               15.8 s               16.2 s
==========================  ===================  ===================  ======================

In the first case the setup repair reached +10.2 ps against the margin on
estimated wires, but the hold buffers that followed took setup from one
endpoint, and the last setup pass could not give it back without taking its
hold under the margin:

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco: after ECO: 1 violations (1 setup and 0 hold endpoints by corner)
  eco: left: setup slow {u_capture.symbols[95]$_SDFF_PP0_/D}
  Error: eco.tcl, 315 eco: 1 violations left without a waiver

The stage ended with a non-zero exit and wrote no ``5_route.odb``. With a
waiver file in the build folder that listed this endpoint and a reason, the
same input passed, and a line without a reason failed the stage.

5. Unchecked
============

No test database had a slew, capacitance or fanout violation, and the stage
repairs none. The retry on a pin without an access point never came up.
Some of the stamps made by hand went stale while other flow files changed,
and one make call then rebuilt the hold case's lane from its netlist through
the new route and ECO stages to GDS (140.7 s, no violation after routing).
The sign-off command was not run on an ECO result.
