Ninth whole sign-off, from a clean checkout in the frozen outline
=================================================================

Run ``signoff-9`` judged commit 5e47026 in a fresh clone whose build folder
started empty. The layout (run ``outline-5``, synthesis to GDS) was built there
at 0f53e89, and the clone then moved to 5e47026, which changes only the
testbench, its model and the interface. ``make signoff SIGNOFF_ARGS=--record``
ran on 8 cores. It passed::

    PASS  electrical   19 of 19 items passed, 1782 s
    PASS  slack        39 of 39 items passed, 1786 s
    PASS  drc          3 of 3 items passed, 1597 s
    PASS  lvs          11 of 11 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 2752 s
    PASS  ir           2 of 2 items passed, 2906 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS event_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 48 minutes, longer than earlier runs, because a second sign-off run
(the release run) shared the cores for its last 20 minutes and the bench now
holds about twice the simulation.

Two clean rebuilds before it failed in the flow or at sign-off, and each fix
went into the scripts:

- The ECO upsized a ``bin_read`` register that stands flush with its bank's
  keep-out, and the larger cell lay under the keep-out with no way to move
  (DPL-0033). An upsized fixed cell is now legalised (commit 15cfceb).
- A test_mode net of 3 mm ended at 2.595 ns against the 2.507 ns slew limit,
  and one buffer drove 317 fF against 300 (sign-off's electrical check, both
  modes). Repair passes over nets that case analysis holds constant and times
  the nets that it changes on an estimate. The wires stage now sizes up every
  driver within 5% of a limit on sign-off's extraction, repairs the test nets
  with case analysis lifted, and runs a second pass from its own extracted
  wires that only sizes up (commit 0f53e89). The second pass sized up the one
  inverter of that net, from ``inv_4`` to ``inv_8``.

The same rebuild confirmed the fix of ``signoff-8``'s NW.b1 markers (DRC clean
with 3.84 um beside the peak-list macros) and of its port buffer (electrical
clean, every port buffer beside its pin).

=========================  ======================  ====================
Figure                     ``signoff-8``           ``signoff-9``
=========================  ======================  ====================
Verdict                    FAIL (drc, electrical)  PASS
Setup slack                +0.063 ns               +0.015 ns
Hold slack                 +0.066 ns               +0.074 ns
Scan shift setup           +24.9 ns                +24.7 ns
Synthesized cells          113,717                 113,717
Cell area                  2.832 mm2               2.877 mm2
Placed cells               145,234                 148,443
Wire length                11.6 m                  11.6 m
Clock latency (slow)       2.17 ns                 2.34 ns
Port skew                  0.148 ns                0.198 ns
Power                      158 mW                  160 mW
Static drop                0.12%                   0.13%
DRC markers (main rules)   30 (NW.b1)              0
Mutants, all / control     30/30, 20/20            30/30, 20/20
=========================  ======================  ====================

Setup closes with 15 ps to spare. The wires stage's own timing read the same
+0.015 ns and +0.074 ns, since both extract and time the layout alike.

Not checked
-----------

The DRC extra rules did not run (``extra_rules = false``, as the command allows
over 10,000 cells).
