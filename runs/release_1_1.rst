Release 1.1
===========

Release 1.1 is commit 8d206a3, built from a clean checkout: a fresh clone whose
build folder started empty. On it, in this order:

- ``make ci`` passed in about 48 minutes: sign-off's lock, design, bench,
  coverage and mutant checks, the flow from synthesis through the wires stage
  (run ``outline-6``), the floorplan, early and routed-design checks, and the
  project's equivalence, scan shift, reset-state, reset-domain, dangling-cell
  and mutant-proof checks.
- ``make gds views`` built the GDS and the views, and their check passed.
- ``signoff run signoff/event_processor.toml --release`` (run
  ``release-1.1``) passed in 63 minutes at six jobs.
- ``make chip-top`` passed on those views.

The release run's last lines::

    PASS  slack        39 of 39 items passed, 2559 s
    PASS  drc          3 of 3 items passed, 2714 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 3475 s
    PASS  gatesim      24 of 24 items passed, 3632 s
    PASS  mutants      2 of 2 items passed, 3758 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS event_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================  ================  ================
Figure                            ``release-1.0``   ``release-1.1``
================================  ================  ================
setup, slow corner (ns)           +0.015            +0.125
hold, fast corner (ns)            +0.074            +0.082
shift setup, slow corner (ns)     +24.7             +24.7
``scan_en`` hold, fast (ns)       -0.035            +0.210
placed cells                      148,443           148,649
cell area (um2)                   2,876,581         2,877,798
IR drop                           0.13%             0.13% (1.50 mV)
power (mW)                        159.7             159.8
coverage, lines and branches      99.8%, 99.2%      99.8%, 99.2%
mutants                           30/30, 20/20      30/30, 20/20
================================  ================  ================

The ``scan_en`` figures come from the test chip top. The final DEF is
byte-identical to that of ``signoff-10``, whose GDS differs only in date
stamps (2,556 bytes of 496 MB), and the synthesized netlist and every stage up
to the ECO are byte-identical to release 1.0's.

Views built: GDS, LEF, Liberty at the slow and fast corners in functional mode
and in scan shift, netlist, SPEF at both corners, SDC and the pin order.

A first release run, started beside the extra-rule run ``drc-extra-2`` on the
same layout in the working build, was stopped after 35 minutes when the
machine ran out of memory (the kernel killed the sign-off process, 11 GB). It
was run again alone, with the other run's processes marked as the first to
stop.

Not run on this checkout: ``make signoff`` as a whole. Its sign-off run with
the kit's extra rules needs about three hours for the extra front-end deck
(``runs/drc_extra.rst``), which would not have ended before the release had
to land. Its other parts ran here: the project's checks inside ``make ci``,
the views and the test chip top. The extra rules ran on this layout as
``drc-extra-2``, on the GDS of ``signoff-10``, and passed with no marker. The kit's
density rules were not run. ``runs/signoff.csv`` is still that of
``signoff-9``, which ``--record`` would renew from a whole run.
