Closing the first sign-off misses
=================================

These runs took the misses of ``signoff-1`` (``signoff_1.rst``) and the flow's
own check failures one at a time, each from a clean build folder or from the
stage that changed, and judged each change at global route or with a partial
sign-off run (``--only slack,electrical``, about 10 minutes) before the next.

Scan chains
-----------

Run ``ci-2`` rebuilt the block from synthesis with the stitch matching bus
bits of the synchronisers (``flow/scan_stitch.tcl``). All 17 synchroniser pairs
are now kept together, and the floorplan check passes on the chains::

    scan: 17 synchroniser pairs kept together
    check: scan_link chains of 211 to 213 flops

Global route overflow
---------------------

The requirement asks for zero overflow, and the router counts it against the
capacity left after the cuts. Each row below is the same placement and tree,
routed again globally and in detail. Every detailed route ended with no router
marker. Timing is the flow's, after detailed routing.

============  ==================================  ==========  ===========  ===========
Run           Cuts M2 / M3 / M4 / M5              Overflow    Setup slow   Hold fast
============  ==================================  ==========  ===========  ===========
ci-2          0.3 / 0.3 / 0.1 / 0.1               179         +0.206 ns    +0.047 ns
groute-4      0.2 / 0.2 / 0.05 / 0.05             75          +0.361 ns    +0.064 ns
groute-5      0.1 / 0.1 / 0 / 0                   12          +0.353 ns    +0.054 ns
groute-6      0.05 / 0.05 / 0 / 0                 11          +0.324 ns    +0.060 ns
groute-7      none                                0           +0.272 ns    +0.059 ns
============  ==================================  ==========  ===========  ===========

The last edges over capacity were Metal2 edges beside the bank and peak-list
macros, each one track over. Without cuts the first route of ``groute-7`` still
overflowed, and the router then squeezed the upper layers off their tracks, so
20.6% of the detailed wires lay off the tracks. Held to the tracks, the same
route ends with no overflow on any layer, and the detailed wires of ``route-2``
all lie on the tracks (``tools/log_excerpts.rst``). The global route stage now
routes with no cuts, on the tracks alone, and iterates until no edge is over.

Tie nets
--------

Synthesis leaves one tie-high cell for each group of registers without a
reset, whose ``RESET_B`` pins it holds. The flow's timer leaves such constant
nets out of its slew checks, sign-off does not, and repair had buffered them
across the die. The placement stage now gives each tied pin its own tie cell
(15,200 tie-high and 2,004 tie-low cells, about 0.11 mm2), and the channels
rose to 72%. Run ``ci-8`` then showed no ``RESET_B`` slew in the partial run.

ADC capture registers
---------------------

The same partial run moved the slack miss to the capture register of the next
bit and added slew misses on its input::

    fail setup/func/slow_1p08V_125C: -0.38832 ns (at least 0),
      adc_lg[189] to u_sample_path.u_capture.low_gain[189]$_DFF_PP0_/D
    fail slew/func/slow_1p08V_125C: 3 pins over; worst
      u_sample_path.u_capture.high_gain[190]$_DFF_PP0_/D 3.446 ns (at most 2.507)

The east lanes' capture registers had been placed up to 3 mm west of their
pins. The placement stage now fixes the capture register of each ADC pin in
rows 1 to 3 straight above the pin (384 flops), and each lane's full-scale flag
in row 4 in the middle of its pins. Repair also keeps 0.1 ns of setup and part
of each slew and load limit in hand. Run ``ci-9`` passed every slack item:

=========================  =============  =============  =============
Partial run                ``signoff-1``  ``ci-8``       ``ci-9``
=========================  =============  =============  =============
Setup slack                -0.137 ns      -0.388 ns      +0.163 ns
Hold slack                 +0.051 ns      +0.053 ns      +0.072 ns
Slew items failing         2              4              0
Capacitance items failing  0              2              2
=========================  =============  =============  =============

The capacitance items of ``ci-9`` are one flop output at 302.4 fF against a
300 fF limit (``u_sample_path.g_stitch[7].u_stitch.high_gain_held[7]``), which
the flow's extraction reads well under the limit. The repair after the tree and
after global route now keeps a quarter of each load limit in hand, and a
scripted repair on the routed database (``flow/eco.tcl``) repairs whatever the
flow's extraction still finds over a limit or short of slack.

The full-scale flag of lane 15 still feeds the previous-word flags at lane 0,
5 mm away, in one cycle (``adc_capture`` and ``sample_path``). It meets timing
with the flag fixed at its lane, but it is the longest register-to-register
wire of the sample path.

Landing checks
--------------

``make ci-flow`` runs the flow from synthesis through detailed routing and its
repair, the floorplan check on the placed DEF, the early sign-off run on the
same DEF, and the routed-design check (``scripts/check_flow.py``), which holds
overflow, router markers, antennas, wiring faults, unrouted nets, placement,
supplies and the slack of every clock against ``signoff/pending``. From an
empty build folder on 8 threads, run ``ci-4`` (the final scripts) took 5 minutes
29 seconds of wall time, and run ``ci-3`` took 9 minutes 45 seconds while a
whole sign-off run used another 8 cores. The output of ``ci-3``::

    check: 0 failed                                  (floorplan, regions open)
    SIGNOFF PARTIAL event_processor (not signed off): 4 passed; ...
    ok    global route without overflow
    check: 0 failed                                  (routed design)

Both checks were seen to fail. The routed-design check failed on the logs of
``route-1`` (``FAIL  global route overflow of 159 tracks``) and on a copy of a
clean log with three router markers, a negative setup slack and the supply line
removed::

    FAIL  no line 'route: N unconnected supply nets' in the log
    FAIL  3 router violations
    FAIL  core_clk setup at slow: WNS -0.020 ns, TNS -0.05 ns
    check: 3 failed

A pending row such as ``event_processor:slack:setup/func/slow`` turns the
matching line into ``OPEN`` and lets the check pass.
