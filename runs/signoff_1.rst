First whole sign-off
====================

Run ``signoff-1`` judged the layout of ``route-1`` (``clock_tree_route.rst``)
with ``signoff run signoff/event_processor.toml --out
build/signoff/event_processor -j 8``, in 34 minutes on 8 cores, with the extra
DRC rules left out (``[decks] extra_rules = false``). The verdict::

    SIGNOFF FAIL event_processor (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, crossings, slack, electrical, record; not applicable: frozen,
      rebuilt, levels, faults

Passed
------

The layout checks all passed: placement, macros, grid, antenna, routing (no
router marker, opens or shorts), ir, power, drc (the main rules) and lvs. So did
equiv, rtl, structure, clocks, sdc, constrained, exceptions, parasitics,
corners and goals.

=========================  ==================================
Figure                     Value
=========================  ==================================
Cell area                  2.830 mm2 (143,927 placed cells)
Wire length                12.2 m, 1.26 million vias
Hold slack                 +0.051 ns (fast corner, shift mode)
Clock latency (slow)       2.50 ns, skew 0.403 ns
Clock slew                 72 ps
Port skew                  0.135 ns
Power                      160 mW
Static drop                3.1 mV (0.26%)
=========================  ==================================

The static drop is fed over every TopMetal1 supply pin, so it does not yet
stand for the chip's TopMetal2 straps.

Failing items
-------------

Layout and constraints:

``slack``: one setup end at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.13687 ns (at least 0),
      adc_hg[189] to u_sample_path.u_capture.full_scale[15]$_DFF_PP0_/D;
      1 of 54325 endpoints miss, by 0.1369 ns in all

The flow's own extraction gave this path +0.19 ns. The full-scale flag of lane
15 was placed at x = 1,901 um, 3.2 mm west of its pins, between them and the
register of the previous word's flags at lane 0, and its input reached it
through inverters with 1.1 to 1.3 ns of slew. Sign-off's slow corner carries
12% more wire capacitance than the flow's rules.

``electrical``: nine pins over the slew limit at the slow corner, in both modes::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst
      u_event_path.u_slot[3].u_event_slot.position_4[4]$_DFF_P_/RESET_B 3.165 ns (at most 2.507)

These are tie nets. Synthesis gave each domain one tie-high cell for the
``RESET_B`` pins of the registers without a reset, and repair buffered the
shared nets across the die. The flow's timer leaves constant nets out of its
slew report, and sign-off does not.

``crossings``: the configuration lists no crossing yet::

    fail unlisted/func: 9104 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
      to u_core_reset.stage (core_clk), ...

The drafts in ``crossings/unlisted.toml`` name the two reset synchronisers, the
cross-domain reset synchronisers, the Gray pointers, the request and answer
toggles and their held data. Two of them (``u_output_fifo.write_gray`` and the
output FIFO's entries) came out with no scheme that the check could verify.

``record``: ``runs/signoff.csv`` has no row yet. It is written with
``--record`` once a run is to be kept.

Function (RTL and bench, outside the layout): ``bench`` fails 4 of its 15 runs
(``peaks``, ``settings``, ``resets``, ``edges``), for example::

    BENCH FAIL 1148.7 ns core word 121: peak word: expected 0018418019840000,
      seen 0018ff6018eb0000

``coverage`` and ``mutants`` cannot run while ``peaks`` fails, and ``gatesim``
fails the same four runs on the synthesised and the final netlists, so the
layout adds no failure of its own there.

Fixes that followed
-------------------

=========================  ===========================================  ===============
Item                       Change                                       Where
=========================  ===========================================  ===============
slack                      capture registers and full-scale flags       ``flow/place.tcl``
                           fixed above their pins
electrical (ties)          one tie cell per tied pin                    ``flow/place.tcl``
electrical, slack          repair keeps 15% of slew and load and        ``flow/repair.tcl``
                           0.1 ns of setup in hand
scan chains                synchroniser pairs matched on bus bits       ``flow/scan_stitch.tcl``
global route overflow      no capacity cuts                             ``flow/groute.tcl``
=========================  ===========================================  ===============

Two of these came from the flow's own checks rather than from sign-off. The
floorplan check found one link chain ending on
``u_output_fifo.u_write_sync.stage[3]``, because the stitch matched first
stages by a name pattern that missed the escaped brackets of bus bits (7 of 17
pairs were kept together). The routed-design check held the 159 tracks over the
cut capacity of ``groute-3`` against the requirement of zero overflow.

Not checked
-----------

The DRC extra rules did not run. Shift-mode timing passed at every corner.
