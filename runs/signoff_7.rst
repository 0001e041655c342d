Seventh whole sign-off, on the repaired sign-off view
=====================================================

Run ``signoff-7`` judged commit 9aa2eee: the RTL of ``signoff-6`` with the
parser fix, and the flow with the ``wires`` stage and the platform's cell
Liberty (``signoff_6.rst``), rebuilt from synthesis. It ran with ``--record``
through ``make signoff SIGNOFF_ARGS=--record`` on 8 cores in 37 minutes,
the project's checks and the views included::

    PASS  electrical   19 of 19 items passed, 582 s
    PASS  slack        39 of 39 items passed, 596 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  ir           2 of 2 items passed, 1965 s
    SIGNOFF PASS event_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed after it: equivalence of the synthesized and the
routed netlist with the RTL, the scan shift through all 34 chains, the
four-state reset check on RTL and netlist, ``make reset-domains`` and the
views' check.

=========================  ====================  ====================
Figure                     ``signoff-5``         ``signoff-7``
=========================  ====================  ====================
Verdict                    PASS                  PASS
Setup slack                +0.372 ns             +0.128 ns
Hold slack                 +0.092 ns             +0.055 ns
Synthesized cells          113,850               114,416
Cell area                  2.909 mm2             2.904 mm2
Placed cells               156,108               154,433
Wire length                12.1 m                12.2 m
Clock latency (slow)       2.37 ns, skew 0.387   2.24 ns, skew 0.376
Clock slew at registers    80 ps                 71 ps
Port skew                  0.107 ns              0.157 ns
Power                      160 mW                162 mW
Static drop                0.17%                 0.12%
Mutants, all / control     29/30, 19/20          28/30, 19/20
=========================  ====================  ====================

The ``wires`` stage's own timing (+0.128 ns setup, +0.055 ns hold) equals
sign-off's to the picosecond, since both now extract and time the layout the
same way.

Not checked
-----------

The DRC extra rules did not run (``extra_rules = false``, as the command allows
over 10,000 cells). The region densities and the utilization at freeze stay
open (``signoff/pending``).
