Eighth whole sign-off, the first in the frozen outline
======================================================

Run ``signoff-8`` judged the layout of run ``outline-4`` (commit dbf74f3, the
frozen outline with the merged reset and readout tests) through
``make signoff SIGNOFF_ARGS=--record`` on 8 cores in 35 minutes. It failed two
checks::

    FAIL  electrical   18 of 19 items passed, 624 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: link_out_ready
    FAIL  drc          3 of 4 items passed, 1424 s
            fail rule/NW.b1: 30 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
            at (2292.55, 564.94) in event_processor, (2292.53, 561.69) in event_processor, ...
    SIGNOFF FAIL event_processor (not signed off): 27 passed; failed: drc, electrical

Every other check passed, the timing equal to the wires stage's own figures to
the picosecond: setup +0.063 ns, hold +0.066 ns, scan shift +24.9 ns setup.
The mutant check caught 30 of 30 and 20 of 20 with the new readout-start and
link-ready tests.

Causes and fixes
----------------

``port_buffers``: timing repair after the clock tree removed the input buffer
of ``link_out_ready``, so the port met logic directly. The placer had also
drawn port buffers up to 1.1 mm from their pins (``link_in_data[6]``), which
put the port wire into the hand-off model's pin capacitance. The placement
step now moves each port's buffer back to the row at its pin after
timing-driven placement and marks it do-not-touch (commits 3e3fbdd, 2d777f8).

``NW.b1``: the markers lie along the outer edges of the two peak-list macros,
below the banks, where the south band's rows run beside them. The macros'
n-wells reach their edges, and the cells 1.92 um away left 1.68 um of p-well,
under the rule's 1.8 um. The first pass had 10 um keep-outs, so it never met
the rule. The peak-list macros' edges without pins now keep 3.84 um (commit
1e18d0c). The banks' edges without pins face other macros or the core edge, or
lie above the south band with rows 1.92 um below, which the deck did not flag.

=========================  ====================  ====================
Figure                     ``signoff-7``         ``signoff-8``
=========================  ====================  ====================
Verdict                    PASS                  FAIL (drc, electrical)
Die                        6.92 mm2              6.376 mm2
Setup slack                +0.128 ns             +0.063 ns
Hold slack                 +0.055 ns             +0.066 ns
Synthesized cells          114,416               113,717
Cell area                  2.904 mm2             2.832 mm2
Placed cells               154,433               145,234
Wire length                12.2 m                11.6 m
Clock latency (slow)       2.24 ns               2.17 ns
Port skew                  0.157 ns              0.148 ns
Power                      162 mW                158 mW
Static drop                0.12%                 0.12%
DRC markers (main rules)   0                     30 (NW.b1)
Mutants, all / control     28/30, 19/20          30/30, 20/20
=========================  ====================  ====================

The project's own checks and the views did not run, since ``make signoff``
stops when the command fails.
