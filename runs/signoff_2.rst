Second whole sign-off
=====================

Run ``signoff-2`` judged the layout of ``eco-1`` (``route_closure.rst``): one tie
cell a tied pin, capture registers fixed above their pins, global route with no
cuts on the tracks alone, repair keeping 0.1 ns of setup and part of each slew
and load limit in hand, and the repair stage on the routed database. It ran
with ``--record`` in 41 minutes on 8 cores, with the extra DRC rules left out::

    SIGNOFF FAIL event_processor (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Every check but ``electrical`` passed, the bench, coverage, mutants and gate
simulations among them, and the crossings now that the configuration lists
them. ``runs/signoff.csv`` holds this run's figures.

=========================  ====================  ====================
Figure                     ``signoff-1``         ``signoff-2``
=========================  ====================  ====================
Setup slack                -0.137 ns             +0.067 ns
Hold slack                 +0.051 ns             +0.074 ns
Cell area                  2.830 mm2             2.923 mm2
Placed cells               143,927               158,356
Utilisation                77.4%                 78.8%
Clock latency (slow)       2.50 ns               2.23 ns
Clock skew                 0.403 ns              0.447 ns
Port skew                  0.135 ns              0.150 ns
Wire length                12.2 m                12.4 m
Router markers, DRC        0, 0                  0, 0
Power                      160 mW                163 mW
Static drop                0.26%                 0.17%
=========================  ====================  ====================

Failing item
------------

``electrical`` found two slews and one load over the library's limits at the
slow corner, in both modes::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_sample_path.u_capture.high_gain[161]$_DFF_PP0_/SCD 3.038 ns (at most 2.507),
      u_sample_path.u_capture.low_gain[156]$_DFF_PP0_/SCD 2.775 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer27792/X 303.4 fF (at most 300)

All three are scan connections between capture registers. The chains were
stitched after the rough placement, before the capture registers were fixed
above their pins, so neighbours on a chain ended up to 900 um apart. The flow
read the worst of these nets at 270 fF, under its limit, so neither the repair
nor the routed repair touched it. The placement stage now stitches the chains
after the registers are fixed.

A partial run on the layout with the new stitch order (``ci-12``) cleared these
three pins and passed every slack item, but found a slot register's output at
317.3 fF, which the flow read at 287 fF. Holding every output under 240 fF and
every slew under 2.0 ns in the routed repair alone (``ci-13``) asked for 1,360
buffers at once, and the router's repair undid each of its three rounds
because setup then missed by up to 0.44 ns. Holding them in every repair stage
(``ci-14``) passed ``electrical`` but failed setup at sign-off
(``signoff_3.rst``), so the flow keeps the repair of ``ci-12``.

Not checked
-----------

The DRC extra rules did not run. The static drop is fed over every TopMetal1
supply pin, not at the chip's TopMetal2 straps.
