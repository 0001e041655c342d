Fifth whole sign-off, with Metal5 straps
========================================

Run ``signoff-5`` judged the layout with the Metal5 straps of the
``grid-narrow`` variant (``metal5_grid.rst``) adopted into the flow: one 1.2 um
strap a net every 26 rows, each on a rail of its own net, joined to the rail by
single-cut stacks every 9.6 um and to every TopMetal1 strap it crosses. The
flow was rebuilt from synthesis with ``make gds``, and the route check now also
counts the router's markers kept in the database, which the route stage's own
count had missed in the ``grid-wide`` variant. The static drop is fed at the
crossings with the chip's TopMetal2 straps (``feed_points.rst``). It ran with
``--record`` through ``make signoff SIGNOFF_ARGS=--record`` on 8 cores::

    PASS  slack        39 of 39 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1946 s
    SIGNOFF PASS event_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before it, a partial run of the layout checks on the same layout in a clean
clone (``--only routing,drc,lvs,grid,ir,antenna,slack,electrical``) passed all
eight checks.

=========================  ====================  ====================
Figure                     ``signoff-4``         ``signoff-5``
=========================  ====================  ====================
Grid straps                TopMetal1             Metal5 and TopMetal1
Verdict                    PASS                  PASS
Setup slack                +0.045 ns             +0.372 ns
Hold slack                 +0.080 ns             +0.092 ns
Cell area                  2.918 mm2             2.909 mm2
Placed cells               n/a                   156,108
Wire length                12.1 m                12.1 m
Clock latency (slow)       n/a                   2.37 ns, skew 0.387 ns
Clock slew at registers    n/a                   80 ps
Port skew                  0.095 ns              0.107 ns
Power                      161 mW                160 mW
Static drop                0.13%, every pin      0.17%, chip crossings
=========================  ====================  ====================

The flow's own timing after the routed repair was +0.462 ns of setup at the
slow corner and +0.090 ns of hold at the fast corner, with no router marker in
the database and zero global-route overflow.

Not checked
-----------

The DRC extra rules did not run (``extra_rules = false``, as the command allows
over 10,000 cells). The region densities stay over the plan's 60%
(``floorplan_region_density`` in ``signoff/pending``).
