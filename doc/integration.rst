Event processor integration notes
=================================

The event processor is delivered as one flat hard block for the chip top. It
sits in the strip between the on-die ADC pair to the south and the readout link
to the north, with its long edges facing them. Place it unrotated and
unmirrored, because the sample pins are in lane order from west to east and the
link pins are on the north edge. The floorplan settings give a 4:1 die of
5261.76 x 1315.44 um, which is derived in "Event processor specification",
section "Floorplan".

The block is 5261.8 x 1315.4 um (6.92 mm2), with the core inset by 10.08 um
on the west and east and 11.34 um on the south and north.

Hand-off views
--------------

The hand-off consists of the views below, each built from the block's
checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout, with the ten SRAM macros merged in.
   * - LEF
     - Outline, pins, supply pins on TopMetal1 and obstructions on Metal1 to
       Metal5 and TopMetal1. TopMetal2 is free over the whole block.
   * - Liberty, slow
     - Timing model at 1.08 V and 125 C, for setup.
   * - Liberty, fast
     - Timing model at 1.32 V and -40 C, for hold.
   * - netlist
     - Gate-level Verilog of the routed block, with the macros as instances.
   * - SPEF
     - Parasitics of the routed block, for flat timing of the chip.
   * - SDC
     - The block's functional constraints, with the port budgets below.
   * - pin order
     - Every pin by edge, in order from west to east, with its layer.

``make views`` writes the views into ``build/views/`` from the routed
database, each Liberty model in a session with only its own corner loaded, and
checks that every port is in the LEF and in both models, that both clocks have
their arcs, and that the fast model's clock-to-output lies below the slow
one's. The pin order file (``event_processor_pins.csv``) has one row for each
signal pin, with its name, edge, layer and the centre of its shape in um. Both
SPEF files are sign-off's extraction of the routed wires, with the capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner as sign-off
times them, and each timing model is written on its own SPEF. The models leave
out the SDC's ``-to`` and ``-through`` exceptions.

Timing through a bank macro rests on the kit's Liberty model of the macro. The
fast model of the macros is characterized at -55 C rather than -40 C. Treat
any figure through a macro in these views as an estimate.

Pins
----

Signal pins are on Metal2 and Metal4, on the north and south edges only. The
east and west edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``adc_hg``, ``adc_lg``, two chains of ``scan_core_in`` and
       ``scan_core_out`` per lane
     - south
     - Metal2, Metal4
     - 28 pins a lane at a pitch of 9.6 um, centred below the lane's slice,
       lanes 0 to 15 from west to east
   * - ``core_clk``, ``adc_marker``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_link_in``, ``scan_link_out``
     - south
     - Metal4
     - centre, at a pitch of 4.8 um
   * - ``link_clk``
     - north
     - Metal2, Metal4
     - centre
   * - ``link_rst_n``, ``link_in_*``, ``link_out_*``
     - north
     - Metal2, Metal4
     - either side of ``link_clk``, at a pitch of 1.92 um, all within the
       252 um of the centre channel

The south edge has 457 pins and the north edge 105. Route the ADC buses
straight north into the block, lane by lane, so that each lane's wires stay
short and of equal length. The pin order view gives the exact position and
layer of each pin. Note that the link scan pins are on the south edge with the
other test pins, although they are timed on ``link_clk``.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM arrays
(``VDDARRAY!`` is joined to ``VDD`` inside the block). The supply pins are the
block's TopMetal1 straps, 3.2 um wide, which run north to south over the whole
core. ``VDD`` and ``VSS`` alternate, each net at a pitch of 75.6 um.

Feed the block from TopMetal2 straps of the chip that run east to west across
it, with a TopVia2 array at every crossing with a TopMetal1 strap of the same
net.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Design parameter
     - Value
   * - pitch of the chip's TopMetal2 straps over the block, each net
     - 200 um at most
   * - first and last strap from the north and south core edges
     - 100 um at most
   * - static IR drop, block share, each rail, typical corner
     - 2% of the supply
   * - static IR drop, chip share, pads to the block's TopMetal1 straps
     - 1% of the supply

The 3% limit on static IR drop applies from the chip's supply pads to every
cell of the block, on each rail, and the drops of the two levels add. The block
therefore takes 2% for its own grid, from the crossings down to the cell rails,
and leaves 1% to the chip.

The pitch keeps every point of a TopMetal1 strap within 100 um of a crossing.
A strap of width ``w`` and sheet resistance ``R`` that collects the current
density ``J`` over its pitch ``s`` drops ``J s R P^2 / (8 w)`` between two
crossings ``P`` apart. With ``w`` = 3.2 um, ``s`` = 75.6 um, ``R`` = 0.021 ohm
per square and ``P`` = 200 um, that stays below 0.1% of the 1.2 V supply for
any block current below about 3 A, so nearly all of the block's share is left
for its lower layers and vias. A wider pitch moves the feed points apart and
takes more of the block's share, so keep the pitch above.

Fed at the crossings of the sparsest strap layout that these rules allow
(seven chip straps for each net, 182.13 um apart, the outer ones 100 um inside
the core edges), the workload gives a worst static drop of 1.83 mV (0.15%) on
``VDD`` and 1.75 mV (0.15%) on ``VSS`` at the typical corner (run ``eco-2``,
``make feed-points``, ``runs/feed_points.rst``).

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

Rule TM2.bR of the kit requires 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. The
chip's straps cross the whole width of the block, so a ``VDD`` and ``VSS``
pair wider than 5 um must keep that gap, and so must any other TopMetal2 line
of the chip that runs beside them, rings included. The block draws no
TopMetal2, so the rule depends only on the chip's own layout, and the chip
must check it there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``core_clk``
     - 114 MHz (8.771 ns)
     - 25 MHz (40 ns)
     - the ADC neighbour, at the south centre
   * - ``link_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - the readout link, at the north centre

The two clocks are asynchronous to each other, and every crossing between them
is inside the block, where the block's constraints bound it. The setup uncertainty
is 3% of the period and the hold uncertainty 50 ps.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, measured from the clock edge at
the block's clock pin. The block meets the rest of the period with a
``sg13g2_buf_2`` driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 12 12

   * - Ports
     - Clock
     - Direction
     - Functional
     - Scan shift
   * - ``adc_hg``, ``adc_lg``, ``adc_marker``
     - ``core_clk``
     - in
     - 3.5 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_core_in``
     - ``core_clk``
     - in
     - 3.5 ns
     - 10 ns
   * - ``scan_core_out``
     - ``core_clk``
     - out
     - 4.5 ns
     - 10 ns
   * - ``link_in_data``, ``link_in_valid``, ``link_out_ready``
     - ``link_clk``
     - in
     - 4.5 ns
     - 10 ns
   * - ``link_in_ready``, ``link_out_data``, ``link_out_kind``,
       ``link_out_last``, ``link_out_valid``
     - ``link_clk``
     - out
     - 4.5 ns
     - 10 ns
   * - ``scan_link_in``
     - ``link_clk``
     - in
     - 3.5 ns
     - 10 ns
   * - ``scan_link_out``
     - ``link_clk``
     - out
     - 4.5 ns
     - 10 ns

The ADC neighbour must therefore deliver each sample word within 3.5 ns of the
``core_clk`` edge at the block's pin, and the link must send and take its words
within 4.5 ns of the ``link_clk`` edge. The reset pins are not timed to a
clock. The block bounds the path from each of them to one core period in
functional mode and to one shift period in scan shift. The Liberty views carry
the block's clock insertion delay, which the chip's clock tree must take into
account when it balances the block against its neighbours.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low. Assertion takes effect
asynchronously, and the block releases its logic through its own
synchronisers, so you can drive them from any source without timing their
release. Assert both together at power-up, with both clocks running. Either
reset may also be applied alone while the other domain runs, and the block
keeps its crossings consistent. The effect of each reset and its minimum
length are given in "Event processor interface", section "Resets". Hold both
resets high during scan shift and capture, because ``test_mode`` bypasses the
synchronisers.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, low in functional mode
   * - ``test_mode``
     - 1
     - bypasses the reset synchronisers and opens every clock gate, low in
       functional mode
   * - ``scan_core_in``, ``scan_core_out``
     - 32
     - core domain chains, shifted on ``core_clk``
   * - ``scan_link_in``, ``scan_link_out``
     - 2
     - link domain chains, shifted on ``link_clk``

The chains are made of mux-D scan flops and each stays in one clock domain.
Shift both clocks at 25 MHz. ``scan_en`` and ``test_mode`` are static in
functional mode, so the chip can drive them from a test controller without a
timed path. The SRAM macros are not on any chain and their BIST ports are tied
inactive, so the memories cannot be tested through this block.

The core domain has 32 chains of 824 to 829 flops and the link domain 2
chains of 211 to 213 flops (run ``place-9``).
