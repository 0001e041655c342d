Hand-off views
==============

The views for the chip top were written from the routed database of ``eco-2``
(``5_3_eco.odb``) by ``flow/views.tcl``, once for each corner in a session of
its own, and checked by ``scripts/check_views.py``. ``make views`` repeats this
on the latest routed database. The same script and check gave the same counts
and a passing check on ``eco-1``.

Sessions
--------

The timing models are written one corner at a time. With both corners loaded,
the fast model takes the slow corner's clock-to-output, which would hide hold
misses at the top. The session reads ``constraints/func.sdc`` without its
``set_driving_cell`` line, because the model would otherwise count the buffer
in front of each clock pin into every arc. The line is applied after the model
is written, so the SDC view is the one that the flow used.

Each session extracts the routed wires with the platform's rules, coupling
included, writes the SPEF and reads it back before the model is written. The
platform has one set of extraction rules, so the two SPEF files carry the same
parasitics. Of the routed nets, 297 drivers have no parasitics::

    Found 297 unannotated drivers.
    Found 0 partially unannotated drivers.

These are the 256 unused ``A_DOUT`` outputs of the bank macros, 34 tie cells
that abut their pins, and one gate in each of banks 1 to 7
(``u_update._716337613537_``) whose output drives nothing. Those seven gates
serve no function and should be swept from the netlist.

Views
-----

==================  ==================================  ============================================
View                File                                Content
==================  ==================================  ============================================
GDS                 ``event_processor.gds``             copy of ``6_final.gds``
LEF                 ``event_processor.lef``             562 signal pins, ``VDD`` and ``VSS`` on TopMetal1, obstructions over the die on Metal1 to TopMetal1
Liberty, slow       ``event_processor_slow.lib``        1.08 V, 125 C
Liberty, fast       ``event_processor_fast.lib``        1.32 V, -40 C (macros at -55 C)
netlist             ``event_processor.v``               routed netlist without fill
SPEF                ``event_processor_slow.spef``,      one per corner, same rules
                    ``event_processor_fast.spef``
SDC                 ``event_processor.sdc``             functional mode, references resolved
pin order           ``event_processor_pins.csv``        pin, edge, layer, x and y in um
==================  ==================================  ============================================

The pin order file lists 457 pins on the south edge and 105 on the north edge,
each edge from west to east, as the integration notes give them.

Figures
-------

Values from the first entry of each table (smallest slew and load):

===================================  ==========  ==========
Figure                               Slow        Fast
===================================  ==========  ==========
``core_clk`` insertion, min / max    1.197 /     0.548 /
                                     2.023 ns    0.959 ns
``link_clk`` insertion, min / max    1.090 /     0.522 /
                                     1.171 ns    0.574 ns
``core_clk`` minimum period          8.437 ns    3.622 ns
``link_clk`` minimum period          6.173 ns    2.795 ns
``link_out_valid`` clock-to-output   3.348 ns    1.496 ns
``link_in_ready`` clock-to-output    4.083 ns    1.797 ns
Largest clock-to-output, any entry   5.863 ns    2.573 ns
===================================  ==========  ==========

The check passes on these views::

    pass  lef: 562 of 562 ports
    pass  slow lib: core_clk arcs hold_rising, min_pulse_width, minimum_period, rising_edge, setup_rising
    pass  fast lib: link_clk arcs hold_rising, min_pulse_width, minimum_period, rising_edge, setup_rising
    pass  lib: fast clock-to-output below slow on every output (largest 2.573 ns fast, 5.863 ns slow)
    views: PASS

Given a LEF without ``link_clk`` and the slow model in place of the fast one,
it fails as it should::

    FAIL  lef: 561 of 562 ports, first missing link_clk
    FAIL  lib: fast clock-to-output below slow on every output (largest 5.863 ns fast, 5.863 ns slow), not on link_in_ready
    views: FAIL, 2 checks

Not checked
-----------

The models leave out the path exceptions given with ``-to`` or ``-through``
(the router warns that the model may be too tight), and the timing of the
reset pins rests on ``set_max_delay`` only. No top-level design has read the
views yet, so pin access through the LEF's obstructions and flat timing
against the models are untried. Figures through a bank macro rest on the
kit's macro models and are estimates.
