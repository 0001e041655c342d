Tenth whole sign-off, with the scan enable's hold repaired
==========================================================

The shift models of the hand-off were checked by the test chip top against
the routed block of release 1.0, with ``scan_en`` free as the shift models
time it. The block missed hold from ``scan_en`` by 35 ps at the fast corner::

    FAIL  shift: fast hold of scan_en in the block at the tester budget, slack >= 0
            negative slack in shift: scan_en hold -0.03466 ns in the block

The path runs from the pin straight to the ``SCE`` pin of
``u_sample_path.u_capture.marker``, with no cell between, against a clock
insertion of 1.109 ns at that flop. Both sign-off modes hold ``scan_en`` by
case analysis, so neither sign-off nor the flow's hold repair had seen it. The
first pass of the wires stage now repairs hold once more with the enable free
(commit 4a6f60e), which added 19 hold cells on the enable. The chip-top check
now fails on a negative slack of the enable in the block, with a trial.

Run ``wires-2`` redid the wires stage and the GDS on the stages of release 1.0,
and ``signoff-10`` is the whole sign-off run of that layout at commit 4a6f60e
(six jobs, 57 minutes, extra DRC rules not yet on). It passed::

    PASS  slack        39 of 39 items passed, 1605 s
    PASS  lvs          11 of 11 items passed, 2516 s
    PASS  drc          3 of 3 items passed, 2568 s
    SIGNOFF PASS event_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================================  =============  ==============
Figure                                      ``signoff-9``  ``signoff-10``
==========================================  =============  ==============
setup, slow corner (ns)                     +0.015         +0.125
hold, fast corner (ns)                      +0.074         +0.082
``scan_en`` hold, fast corner (ns)          -0.035         +0.210
placed cells                                148,443        148,649
IR drop                                     0.13%          0.13%
power (mW)                                  159.7          159.8
==========================================  =============  ==============

The setup gain is not a design change: the first wires pass now repairs hold
before setup, and the setup repair that follows ended in another place
(``runs/paths_power.rst`` compares the two passes). The layout of
release 1.1 is byte-identical to this one.
