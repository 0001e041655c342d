Fourth whole sign-off
=====================

Run ``signoff-4`` judged the layout of ``eco-2`` (``eco_near_limits.rst``), the
layout of ``route-3`` with the ECO on its two drivers near a limit. It ran with
``--record`` through ``make signoff SIGNOFF_ARGS=--record`` on 8 cores, in
about 31 minutes, with the extra DRC rules left out::

    PASS  electrical   19 of 19 items passed, 652 s
    PASS  slack        39 of 39 items passed, 663 s
    SIGNOFF PASS event_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, and the pending list holds no sign-off item any more.
``runs/signoff.csv`` holds this run's figures. The project's own checks then
ran in the same ``make`` call, and the whole call took 35 minutes 37 seconds::

    equivalence: PASS, build/flow/synth.v equals the RTL (22 s)
    equivalence: PASS, build/checks/route/5_3_eco.v equals the RTL (232 s)
    scan shift: PASS, 34 chains each delivered 96 bits after exactly their length
    reset state: PASS, no output unknown after reset

=========================  ========================  ====================
Figure                     ``signoff-2``             ``signoff-4``
=========================  ========================  ====================
Verdict                    FAIL (``electrical``)     PASS
Setup slack                +0.067 ns                 +0.045 ns
Hold slack                 +0.074 ns                 +0.080 ns
Pins over a limit          3                         0
Cell area                  2.923 mm2                 2.918 mm2
Wire length                12.4 m                    12.1 m
Port skew                  0.150 ns                  0.095 ns
Router markers, DRC        0, 0                      0, 0
Power                      163 mW                    161 mW
Static drop                0.17%                     0.13%
=========================  ========================  ====================

The worst setup path is a detection register to its lane's payload clock gate
(``u_sample_path.g_detect[10]``), and the worst hold path runs into a bank
macro's write data at the fast corner. The worst load and slew are SRAM pins,
at 68% and 55% of their limits.

Not checked
-----------

The DRC extra rules did not run. The static drop is fed over every TopMetal1
supply pin, not at the chip's TopMetal2 straps. The region densities stay over
the plan's 60% (``floorplan_region_density`` in ``signoff/pending``), which is a
target of the project's own floorplan check, not of sign-off.
