Metal5 straps in the core grid
==============================

The requirement puts the grid on Metal5 and TopMetal1, but the core grid has
had no Metal5 since the one-pair trial (``pair_trial.rst``), where straps
between the rails left rails without via stacks (PDN-0179). These runs put
Metal5 straps back and took the block from the floorplan through detailed
routing. Each variant ran in a build folder of its own, from the synthesized
netlist and the scripts of ``ci-14``, with only the grid changed, on four
threads. The ``grid-base`` run is the unchanged grid in the same copy.

Strap design
------------

Metal5 runs east to west, like the Metal1 rails, and crosses every TopMetal1
strap. A strap that lies exactly on a rail of its own net shares that rail's
via stack at each TopMetal1 crossing and leaves the neighbouring rails,
3.78 um away, room for their own stacks. Each net gets one strap every 26 rows
(98.28 um), ``VSS`` on the third rail from the south core edge and ``VDD`` 13 rows
above it, so the two nets alternate every 49.14 um.

The strap is 1.2 um wide. The technology LEF asks for two cuts in any via on a
wire of 1.4 um or more (``MINIMUMCUT 2 WIDTH 1.4``), and the grid builder puts
single cuts under the strap. The strap joins its rail through single-cut stacks
every 9.6 um (20 Metal2 tracks), and the grid builder extends each stack's pads
on Metal2 to Metal4 to 0.2 x 0.72 um, which is exactly the kit's minimum area of
0.144 um2.

Two straps of 1.2 um in 98.28 um cover 2.4% of Metal5. The global router's
capacity shows the same cost:

=========  ===========  ===========  ========
Layer      grid-base    grid-narrow  Change
=========  ===========  ===========  ========
Metal2     1,158,943    1,156,548    -0.2%
Metal3     1,446,395    1,439,061    -0.5%
Metal4     1,158,943    1,156,548    -0.2%
Metal5     2,159,307    2,104,458    -2.5%
=========  ===========  ===========  ========

Variants
--------

Two joints failed at the floorplan. One via array along the whole strap
(``via1_2_5241600_440_1_12784``) is a wall on Metal2 to Metal4 across the die,
which no vertical wire can cross. A strap on its rail with no Metal1 to Metal5
joint stopped the grid builder again::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (5251.6800, 26.6800) on Metal1 for nets: VSS
    Error: floorplan.tcl, 216 PDN-0179

The other variants built their grids without error, and every supply shape
was connected after detailed routing (``check_power_grid``). The
same 64 warnings PDN-0110 appear as with the unchanged grid, on the bank
macros' Metal4 pins. Timing is the flow's own, at the slow corner for setup and
the fast corner for hold, after the repair at global route and after detailed
routing, before the routed repair (``flow/eco.tcl``), which was not run.

==============  ===============  ==========  ===============  ===============  =========  ==========
Run             Metal5 straps    Overflow    Setup, groute    Setup, route     Hold,      Router
                                             core / link      core / link      route      markers
==============  ===============  ==========  ===============  ===============  =========  ==========
grid-base       none             0           +0.362 / +1.079  -0.754 / +0.778  +0.064     0
grid-wide       2.0 um on rail   0           +0.047 / +0.352  -0.626 / +0.546  +0.049     8,860
grid-narrow     1.2 um on rail   0           -0.189 / +1.169  -0.394 / +0.365  +0.041     0
grid-between    1.2 um between   0           +0.373 / +0.678  -0.611 / +0.909  +0.068     0
                rails, joined
                at TopMetal1
==============  ===============  ==========  ===============  ===============  =========  ==========

The 8,860 markers of ``grid-wide`` are one for each single-cut stack under the
2.0 um strap::

    violation type: Minimum Cut
        srcs: net:VSS
        bbox = (14.7850, 18.8050) - (14.9750, 18.9950) on Layer Via4

Note that the route stage of that run still printed
``route: 0 router violations left`` after the router had ended with
``DRT-9910 8860 violations are left``. The landing check reads that count, so
it would have passed this layout.

The timing spread between the variants is as large as the difference to the
base, and it follows neither the strap width nor the Metal5 that the straps
take. The base repeats the timing of ``ci-14`` (-0.754 ns at detailed routing), and
the narrow straps end 0.36 ns better there, so one run of each shows no cost in
timing. Wire length at global route grew from 15.72 m to 16.08 m (2.3%) with
the narrow straps.

``grid-narrow`` meets the layer list of the requirement, with both joints that
it asks for, builds without grid errors, and routes with no overflow and no
router marker. ``grid-between`` joins Metal5 to Metal1 only through the
TopMetal1 stacks.

Not checked
-----------

None of the variants has been through the routed repair, the GDS merge or
sign-off, so their DRC, LVS and static drop are not known. A strap feeds only the one rail
under it, so the drop is expected to fall only slightly from 0.15%
(``feed_points.rst``).
