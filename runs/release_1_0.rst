Release 1.0
===========

Release 1.0 is commit 5e47026, built from a clean checkout: a fresh clone
whose build folder started empty, synthesis to GDS (layout run
``outline-5``), then ``make signoff`` (run ``signoff-9``) and
``signoff run signoff/event_processor.toml --release`` on the same build. The
release run took 60 minutes at six jobs, beside the last part of
``signoff-9``::

    PASS  electrical   19 of 19 items passed, 1852 s
    PASS  slack        39 of 39 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 2445 s
    PASS  mutants      2 of 2 items passed, 3460 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS event_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``signoff-9``: setup +0.015 ns, hold +0.074 ns, die
6,375,827 um2, IR drop 0.13%, DRC (main rules) and LVS clean, mutants 30 of 30
and 20 of 20. The record check compares them with ``runs/signoff.csv``.

The project's own checks ran after ``signoff-9`` on the same build and pass:
equivalence of the synthesized and the routed netlist with the RTL, scan shift
through all 34 chains, the four-state reset check on RTL and netlist, the
reset-domain, floorplan, routed-design, dangling-cell and mutant-proof checks,
and the views' check.

Views built: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at
both corners, SDC and the pin order. They were built again with commit c30b4fc,
which changes only how the views are written (the reset pins untimed in the
models, the constraints view from a session of its own), and the test chip top
(``make chip-top``) passes on them.

Not run: the kit's extra DRC rules, which a release of over 10,000 cells leaves
out. ``make ci`` was not run as a whole on this checkout; its parts ran there
(bench, coverage and mutants inside sign-off, the flow, ``make check``,
``check-route``, ``early``, the project's checks, ``dangling`` and
``mutant-proofs``).
