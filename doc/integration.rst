Event processor integration notes
=================================

The event processor is delivered as one flat hard block for the chip top. It
sits in the strip between the on-die ADC pair to the south and the readout link
to the north, with its long edges facing them. Place it unrotated and
unmirrored, because the sample pins are in lane order from west to east and the
link pins are on the north edge. The floorplan settings give a 4:1 die, which
is derived in "Event processor specification", section "Floorplan".

The block of release 1.1 (commit 8d206a3, sign-off run ``signoff-10``) keeps
the outline frozen for release 1.0. It is 5050.08 x 1262.52 um (6.376 mm2),
with the core inset by 13.44 um on the west and east and 7.56 um on the south
and north. Take every size, pin position and
count from the views rather than from these notes.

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
   * - Liberty, shift slow and shift fast
     - Timing models of scan shift at the same corners, with the shift
       enable timed (see "Scan shift models").
   * - netlist
     - Gate-level Verilog of the routed block, with the macros as instances.
   * - SPEF
     - Parasitics of the routed block, for flat timing of the chip.
   * - SDC
     - The block's functional constraints, with the port budgets below, one
       file for each speed grade (see "Speed grades").
   * - pin order
     - Every pin by edge, in order from west to east, with its layer.

``make views`` writes the views into ``build/views/`` from the routed
database, each Liberty model in a session with only its own corner and mode
loaded, and checks that every port is in the LEF and in all four models, that
both clocks have their arcs, that the fast model's clock-to-output lies below
the slow one's in each mode, and that the shift models carry every scan arc
listed under "Scan shift models". A copy of the slow shift model without the
arcs of ``scan_en`` must fail that check before the views are checked. Both SPEF files are sign-off's extraction of the routed wires, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner as
sign-off times them, and each timing model is written on its own SPEF.

``make chip-top`` then reads the views as a chip top does (see "Checking the
views" below). Treat any figure through a macro as an estimate, because timing
through a bank macro rests on the kit's Liberty model of the macro, whose fast
corner is characterized at -55 C rather than -40 C.

Speed grades
------------

One layout serves two speed grades, with ``core_clk`` at 114 MHz (8.771 ns) or
at 125 MHz (8.000 ns). The layout is built to 8.000 ns. The GDS, LEF,
netlist, pin order, both SPEF files and the scan shift models belong to that
one layout and serve both grades, so the chip changes only the functional
models and the constraints view when it changes grade. Release 1.1 is an
earlier layout, built to 8.771 ns and signed off at 114 MHz only. Each grade has its own functional models
and constraints view. The models' setup, hold and clock-to-output arcs are the
same in both grades, since they do not depend on the period, and only their
minimum period of ``core_clk`` differs, by the 24 ps of setup uncertainty
between the grades (7.964 ns against 7.940 ns at the slow corner on the layout
built to 8.000 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - 114 MHz
     - 125 MHz
   * - GDS, LEF, netlist, pin order
     - ``event_processor.gds``, ``.lef``, ``.v``, ``_pins.csv``
     - the same files
   * - SPEF
     - ``event_processor_slow.spef``, ``event_processor_fast.spef``
     - the same files
   * - Liberty, functional
     - ``event_processor_slow.lib``, ``event_processor_fast.lib``
     - ``event_processor_125_slow.lib``, ``event_processor_125_fast.lib``
   * - Liberty, scan shift
     - ``event_processor_shift_slow.lib``, ``event_processor_shift_fast.lib``
     - the same files
   * - SDC
     - ``event_processor.sdc``, ``core_clk`` at 8.771 ns
     - ``event_processor_125.sdc``, ``core_clk`` at 8.000 ns

``make views`` writes both constraints views and both sets of functional
models from ``constraints/func.sdc``, each at its grade's core period, and
fails when a constraints view holds another period. Release 1.1 has one set
of functional models, written under the 114 MHz constraints.

At 125 MHz the chip must do the following differently. Everything else in
these notes holds for both grades.

- Supply ``core_clk`` at 125 MHz (8.000 ns), from the ADC pair at 2.0 GS/s.
  ``link_clk`` stays at 100 MHz, and both clocks still shift at 25 MHz.
- Read ``event_processor_125.sdc`` in place of ``event_processor.sdc``. It
  gives ``core_clk`` a setup uncertainty of 0.24 ns and bounds the crossings
  and the reset pins to 8.000 ns. The port budgets, their reference registers
  and the drivers and loads are the same in both views.
- When you time the chip on the models, use the 125 MHz period with its
  uncertainty of 0.24 ns, and bound each reset net to the pin by 8.000 ns.

Release 1.1's views describe a layout that does not meet 8.000 ns ("Release
1.1 layout at 125 MHz", ``runs/baseline_125.rst``); its slow functional model
gives ``core_clk`` a minimum period of 8.647 ns. These views are those of
release 2.1 (commit bc803ed), signed off under both grades (runs
``release-2.1-125`` and ``release-2.1-114``, ``runs/release_2_1.rst``). Its
layout, built to 8.000 ns, comes from the same netlist and flow inputs as
that of release 2.0 (commit 242dbb3), and its sign-off figures are the same.

Pins
----

Signal pins are on Metal2 and Metal4, on the north and south edges only. The
east and west edges carry no pins. ``scripts/pin_order.py`` writes the pin
order view (``event_processor_pins.csv``) from the routed DEF, with one row for
each signal pin giving its name, edge, layer and the centre of its shape in um.
Take exact positions from that file. The table below gives the arrangement.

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
       centre channel

In the views of release 1.1 the south edge has 457 pins and the north edge 105.
Route the ADC buses straight north into the block, lane by lane, so that each
lane's wires stay short and of equal length. Note that the link scan pins are
on the south edge with the other test pins, although they are timed on
``link_clk``.

Each pin is a shape 0.2 um wide and 1 um deep at the block's edge. It lies on
the chip's Metal2 and Metal4 tracks when they run at a pitch of 0.48 um from
the chip's origin and the block's origin is placed on a multiple of 0.48 um in
x and 0.42 um in y (the test top uses 40.32 um for both). The LEF obstructs every layer up to
TopMetal1 over the whole block, pins included, so reach each pin on its own
layer from outside the block. A via onto a pin lands on the obstruction.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM arrays
(``VDDARRAY!`` is joined to ``VDD`` inside the block). The supply pins are the
block's TopMetal1 straps, 3.2 um wide, which run north to south over the whole
core. ``VDD`` and ``VSS`` alternate, each net at a pitch of 75.6 um.

Feed the block from TopMetal2 straps of the chip that run east to west across
it, with a TopVia2 array at every crossing with a TopMetal1 strap of the same
net. A macro grid that only connects TopMetal1 to TopMetal2 does this
(``add_pdn_connect -layers {TopMetal1 TopMetal2}``), as in the test top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Design parameter
     - Value
   * - pitch of the chip's TopMetal2 straps over the block, each net
     - 200 um at most
   * - first and last strap from the north and south core edges
     - 100 um at most
   * - width of each chip strap
     - 10 um
   * - spacing between the ``VDD`` and ``VSS`` straps of a pair
     - 5 um at least (rule TM2.bR)
   * - static IR drop, block share, each rail, typical corner
     - 2% of the supply
   * - static IR drop, chip share, pads to the block's TopMetal1 straps
     - 1% of the supply

A 10 um strap takes a TopVia2 array of five cuts at each crossing with a
3.2 um TopMetal1 strap. The core edges are the ends of the TopMetal1 supply
pins in the LEF.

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
(seven chip straps for each net, 174.57 um apart, the outer ones 100 um inside
the core edges), the workload gives a worst static drop of 1.50 mV (0.13%) at
the typical corner (run ``signoff-10``, feed points from ``make feed-points``,
``runs/feed_points.rst``). The test top builds the same
sparse layout from the views of release 1.1, seven pairs at 177.27 um, and
joins each of the 133 TopMetal1 pins at seven crossings.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

Rule TM2.bR of the kit requires 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. The
chip's straps cross the whole width of the block, so a ``VDD`` and ``VSS``
pair of 10 um straps must keep that gap, and so must any other TopMetal2 line
of the chip that runs beside them, rings included. The block draws no
TopMetal2, so the rule depends only on the chip's own layout, and the chip
must check it there. The test top puts its pairs exactly 5 um apart, and its
check measures the rule on them.

Keep-outs
~~~~~~~~~

Over the block, the chip may draw only on TopMetal2 and TopVia2 (the vias onto
the supply pins). Every lower layer is obstructed in the LEF over the whole
outline. Around the block the views give no halo, and the block's own cells
stand at least 10.08 um inside its edge. The test top left a margin of
40.32 um on every side, with no other cells, and routed all 562 pins in it. A
narrower channel, or chip cells placed against the block's edge, are untried.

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
     - 114 MHz (8.771 ns), or 125 MHz (8.000 ns) in the 125 MHz grade
     - 25 MHz (40 ns)
     - the ADC neighbour, at the south centre
   * - ``link_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - the readout link, at the north centre

The two clocks are asynchronous to each other, and every crossing between them
is inside the block, where the block's constraints bound it. The setup
uncertainty is 3% of the period (0.264 ns at 114 MHz, 0.24 ns at 125 MHz and
0.3 ns on ``link_clk``) and the hold uncertainty 50 ps.

Each clock pin drives the block's own tree. The Liberty views carry its
insertion delay as the clock's minimum and maximum tree path, which the chip's
clock tree must take into account when it balances the block against its
neighbours. The figures below are from the views of release 1.1, at the
smallest input slew, and from the report of run ``signoff-10`` for the mean
arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``core_clk`` slow
     - ``core_clk`` fast
     - ``link_clk`` slow
     - ``link_clk`` fast
   * - insertion, least to largest
     - 1.516 to 2.833 ns
     - 0.686 to 1.235 ns
     - 1.280 to 1.329 ns
     - 0.598 to 0.629 ns
   * - mean arrival at the registers
     - 2.336 ns
     - 1.048 ns
     - 1.390 ns
     - 0.646 ns

The spread of ``core_clk`` insertion includes the bank macros, which the tree
clocks ahead of the registers that capture their read data. In run
``signoff-10`` the registers' arrivals spread by 0.786 ns at the slow corner,
the bank macros included, and those on port paths lie within 0.196 ns of the
mean (sign-off's port skew).

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block. It counts from the mean clock
arrival at the block's registers, which the SDC finds with ``at_mean_arrival``,
and not from the edge at the clock pin. The block meets the rest of the period
with a ``sg13g2_buf_2`` driving each input and 20 fF on each output.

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

Every ``-min`` delay is 0. The ADC neighbour must therefore deliver each sample
word within 3.5 ns of the mean ``core_clk`` arrival in the block, and the link
must send and take its words within 4.5 ns of the mean ``link_clk`` arrival.

Chip-level constraints
~~~~~~~~~~~~~~~~~~~~~~

In functional mode, when you time the chip with the Liberty views, constrain
the block's ports from the clock at its clock pin. The models hold no register
for a reference pin, so move each budget by the clock's arrival at the register
that the block's SDC refers to. Add that arrival to every input delay and take
it from every output delay, the late arrival for ``-max`` and the early one for
``-min``. The SDC view cannot be read on the models as it stands, because its
``-reference_pin`` options name registers inside the block. ``make chip-top``
measures the arrivals on the routed block and prints them. The figures below
are from the views of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arrival at the reference register
     - ``core_clk`` slow
     - ``core_clk`` fast
     - ``link_clk`` slow
     - ``link_clk`` fast
   * - late, for ``-max``
     - 2.453 ns
     - 1.100 ns
     - 1.459 ns
     - 0.679 ns
   * - early, for ``-min``
     - 2.219 ns
     - 0.995 ns
     - 1.320 ns
     - 0.614 ns

For example, at the slow corner the sample inputs take
``set_input_delay -clock core_clk -max 5.953`` and ``-min 2.219``, and the link
outputs take ``set_output_delay -clock link_clk -max 3.041`` and ``-min -1.320``.
Keep the block's drivers and loads, its 5% derates and its clock
uncertainty, which the comparison under "Checking the views" also applies to
the models. Hold ``scan_en`` and ``test_mode`` at 0 by case analysis, as
the block's SDC does, and treat both reset pins as asynchronous (see
"Resets").

In scan shift, read the shift models in place of the functional ones and
constrain the ports with the shift budgets of the table above, moved by the
same arrivals. Hold ``test_mode`` at 1 and leave ``scan_en`` free, so that the
enable's arcs are timed. You can also time shift flat on the block's netlist
and SPEF with ``constraints/shift.sdc``.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low. Assertion takes effect
asynchronously, and the block releases its logic through its own
synchronisers, so you can drive them from any source without timing their
release. Inside the block each pin's path to its synchroniser is bounded to one
core period in functional mode and one shift period in scan shift. Assert both
together at power-up, with both clocks running.

Hold each reset low for at least 40 ns (four cycles of each clock, and five
core cycles at 125 MHz) with both clocks running. Either reset may also be
applied alone while the other domain runs, and the block keeps its crossings
consistent. "Event processor interface", section "Resets", gives the full
effect, summarised below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the core domain. Within 3 ``link_clk`` cycles the link side
       stops taking requests, answers a request in progress with status 5,
       discards the words in the output FIFO and closes an open spectrum
       packet. ``link_in_ready`` is low until the core is out of reset. After
       release the eight banks clear themselves in 1,024 cycles.
   * - ``link_rst_n``
     - Clears the request parser, the response queue and the output stream,
       and holds ``link_out_valid`` and ``link_in_ready`` low. Within 3
       ``core_clk`` cycles the core discards and counts its output words. Up to
       17 words are lost uncounted, and a request not yet served is dropped.
       Output resumes at the start of the next packet.

After the later of the two releases, ``link_in_ready`` rises within 12
``link_clk`` cycles. Hold both resets high during scan shift and capture,
because ``test_mode`` bypasses the synchronisers.

At the chip, set a false path to both reset pins of the block, as the
specification treats them as asynchronous and untimed to either clock, and
bound each reset net's delay to the pin by one core period, as the block's own
SDC bounds the path from the pin to its synchroniser. The Liberty views carry
no arc on the reset pins. Written without that, the models took the bound as a
``setup_rising`` arc with the clock's insertion already taken off, 1.4 to
2.1 ns optimistic at the slow corner.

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
Shift both clocks at 25 MHz, with ``test_mode`` and ``scan_en`` high.
``scan_en`` and ``test_mode`` are static in functional mode, so the chip can
drive them from a test controller without a timed path, and the functional
models carry no arc for them. ``scan_en`` changes between shift and capture,
and the shift models time it against both clocks. The SRAM macros are not on any chain and their BIST ports are
tied inactive, so the memories cannot be tested through this block.

The core domain has 32 chains of 824 to 829 flops and the link domain 2
chains of 212 and 216 flops (the routed netlist of release 1.1, as
``scripts/scan_chains.py`` traces it).

Scan shift models
~~~~~~~~~~~~~~~~~

``event_processor_shift_slow.lib`` and ``event_processor_shift_fast.lib`` are
written from ``constraints/shift.sdc``, one corner a session, with
``test_mode`` held at 1 and ``scan_en`` left free. They hold the same cell,
``event_processor``, as the functional models, so each scenario of the chip's
timing must read exactly one model of its own mode.

The shift arcs are kept out of the functional models because a Liberty cell has
one set of arcs for every mode, and a chip's timing reads them all. In the
functional models the enable's setup arc of 9.5 ns would be timed against the
114 MHz clock wherever the chip does not hold ``scan_en``, and the minimum
periods would carry the shift uncertainty. Each model is read with the
constraints of its own mode instead, as the block's own sign-off does it.

The scan flops' setup and hold checks do not depend on the enable, so the arcs
of ``scan_core_in``, ``scan_link_in``, ``scan_core_out`` and ``scan_link_out``
in the shift models agree with the functional models' within 1 ps. The shift
models add the enable's arcs and the shift period's figures. The table gives
the values of the first chain of each clock at the smallest slew and load,
from ``make views`` on the views of release 1.1. Each value is the larger of
rise and fall.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Port and arc
     - Clock
     - Shift slow
     - Shift fast
   * - ``scan_core_in[0]`` setup
     - ``core_clk``
     - -0.817 ns
     - -0.463 ns
   * - ``scan_core_in[0]`` hold
     - ``core_clk``
     - 1.241 ns
     - 0.645 ns
   * - ``scan_core_out[0]`` clock-to-output
     - ``core_clk``
     - 3.118 ns
     - 1.352 ns
   * - ``scan_link_in[0]`` setup
     - ``link_clk``
     - 1.003 ns
     - 0.200 ns
   * - ``scan_link_in[0]`` hold
     - ``link_clk``
     - -0.415 ns
     - 0.023 ns
   * - ``scan_link_out[0]`` clock-to-output
     - ``link_clk``
     - 3.162 ns
     - 1.292 ns
   * - ``scan_en`` setup
     - ``core_clk``
     - 9.532 ns
     - 3.369 ns
   * - ``scan_en`` hold
     - ``core_clk``
     - 1.563 ns
     - 0.744 ns
   * - ``scan_en`` setup
     - ``link_clk``
     - 4.675 ns
     - 1.638 ns
   * - ``scan_en`` hold
     - ``link_clk``
     - -0.575 ns
     - -0.069 ns
   * - minimum period
     - ``core_clk``
     - 9.583 ns
     - 4.803 ns
   * - minimum period
     - ``link_clk``
     - 8.755 ns
     - 4.037 ns

The enable reaches about 27,000 flops through its own buffer tree, which no
sign-off mode times, because both modes hold ``scan_en`` by case analysis. The
wires stage therefore repairs the enable's hold with the enable free,
and the test chip top fails if the enable's own slack in the block is negative
at the shift budget. On release 1.1 its hold slack to ``core_clk`` is
+0.210 ns at the fast corner and +0.649 ns at the slow corner, with a minimum
input delay of 0 ns at the reference register. Release 1.0 missed that hold by
35 ps at the flop wired straight to the pin.

The shift models leave out what the functional models leave out, and also
capture. A capture cycle runs with ``test_mode`` high and ``scan_en`` low,
which neither model is written for and the block's sign-off does not time.

What the views leave out
------------------------

- Scan shift in the SDC views, which hold the functional constraints only.
  The shift constraints are ``constraints/shift.sdc`` in the block's checkout.
- Capture with ``test_mode`` high, as described under "Scan shift models".
- The SDC's exceptions with ``-to``, which are the bounds and hold false paths
  between the two clocks. They lie inside the block, so no port path depends
  on them.
- Separate extraction corners. Both SPEF views are one extraction with the
  kit's nominal rules, scaled by 1.12 and 0.88, as sign-off times the block.
- The wire resistance of a port's net inside the block. Liberty gives a pin a
  lumped capacitance, so a port whose net runs far inside the block is timed
  slightly apart from the routed block. Each port's buffer stands at its pin,
  so the port nets are short. In the views of release 1.1 the largest gap is
  ``adc_marker``, 33 ps pessimistic for hold.
- Asynchronous reset arcs, as described under "Resets".

Checking the views
------------------

``make chip-top`` places the block in a test top of its own, 40.32 um inside
the top's edges, and checks the views as a chip top reads them. Give ``VIEWS``
and ``CHIP_TOP_DIR`` to read the views from and write the results to other
folders, and ``-o VIEWS/check.log`` to take the views as they stand. It runs in
about five minutes with four threads.

1. Layout. The router reads the LEF and both models, builds the chip straps of
   the table above with a macro grid, places a top pin across from every block
   pin and one on each side edge for the nearest block pin, and routes all
   nets globally and in detail on Metal2 to Metal5. The check fails on a
   supply pin without a TopVia2, a router marker, a net whose wires do not
   join its two pins, or two TopMetal2 lines that break rule TM2.bR.
2. Abstract. The LEF is compared with the GDS, the routed DEF and the pin
   order view: cell name, size, and each pin's layer, edge and box. The
   obstructions must cover Metal1 to Metal5 over the whole block, and neither
   the LEF nor the GDS may hold TopMetal2.
3. Models. Every port must be in both models with its direction, the clocks
   marked as clocks and the buses as buses. Each input with a budget needs
   setup and hold arcs and each output with a budget a clock-to-output arc on
   its own clock. Each reset must be asynchronous (recovery and removal) or
   untimed. Each input's capacitance must lie between 0.5 fF and the limit of
   the budget's ``sg13g2_buf_2``, and within 5% of its net in the routed block.
4. Timing. Each port's slack on the models, in the test top under the block's
   own ``constraints/func.sdc`` and the arrivals above, is compared with its
   slack in the routed block's netlist and SPEF, one corner a session, at the
   core period of the grade that the layout is built to. The clock pins, and
   the test pins held by case analysis, are left out.
5. Shift. The same comparison is made on the shift models under
   ``constraints/shift.sdc``, with ``scan_en`` freed on both sides as in the
   shift models. Every scan port and ``scan_en`` must be compared at both
   corners, and the check prints both ends of the first chain of each clock.

The tolerance in parts 4 and 5 is 20 ps for each port, setup and hold, at both
corners. On an ordinary port the model's table lookup leaves under 3 ps, so a
larger difference means that the model misses something. The hold uncertainty
of 50 ps is the smallest margin that the chip relies on at a port, and 20 ps
keeps a model error well inside it.

The test top is timed twice, with ideal wires for the comparison and again on
its own extracted wires, which only report the chip's share. Eight trials run
first, and each must fail with its own message: a VDD strap of the abstract
cut short, the chip straps 4 um apart, one net's wires taken out, a pin of
the abstract moved by one track, a port taken out of the slow model, one
input's setup times raised by 0.1 ns, the setup of ``scan_core_in[0]``
raised by 0.1 ns in the slow shift model, and the enable's fast hold slack in
the block set to -35 ps. They are generated by the scripts
in ``tests/cases/``.

The views of release 1.1 give the results below (``make chip-top`` on the
views of the layout that run ``signoff-10`` signed off).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - layout
     - passes, 133 of 133 supply pins joined at 7 crossings each, TM2.bR least
       spacing 5.00 um, 0 router markers, 562 of 562 nets routed
   * - abstract
     - passes, all 562 pins match the GDS, the routed DEF and the pin order
   * - models
     - passes, both resets untimed, input capacitances 2.4 to 37.4 fF (slow)
       and within 5% of the block's nets
   * - timing, slow setup
     - passes, 556 of 556 ports within 20 ps
   * - timing, slow hold
     - passes, ``adc_marker`` 33 ps pessimistic on the model, the others
       within 20 ps
   * - timing, fast setup and hold
     - passes, 556 of 556 ports within 20 ps
   * - shift, slow and fast, setup and hold
     - passes, 557 of 557 ports within 20 ps, ``adc_marker`` 33 ps
       pessimistic on the slow hold, all 68 scan ports and ``scan_en``
       compared

The two reset pins are left out of the comparison, since the models leave them
untimed on purpose. A model may read a port up to 50 ps worse than the block
(the hold uncertainty), which costs the chip margin but hides no miss. A model
that reads a port more than 20 ps better fails.

The ends of the first chain of each clock and the enable compare as below in
shift (slack in the block, then on the model, in ns). With the tester's budgets
of 10 ns, the chains keep over 26 ns of setup slack. The enable keeps
0.210 ns of fast hold slack, where release 1.0 missed by 35 ps (see "Scan shift
models").

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Port
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - ``scan_core_in[0]``
     - 27.219, 27.222
     - 0.862, 0.859
     - 28.185, 28.186
     - 0.274, 0.272
   * - ``scan_core_out[0]``
     - 27.788, 27.784
     - 0.806, 0.810
     - 28.406, 28.403
     - 0.285, 0.287
   * - ``scan_link_in[0]``
     - 26.388, 26.390
     - 1.623, 1.621
     - 27.942, 27.943
     - 0.517, 0.515
   * - ``scan_link_out[0]``
     - 26.745, 26.741
     - 1.737, 1.741
     - 28.045, 28.044
     - 0.607, 0.608
   * - ``scan_en``
     - 16.751, 16.749
     - 0.649, 0.647
     - 24.305, 24.304
     - 0.210, 0.210

The trial with the raised scan setup fails with
``off by 97 ps in shift: scan_core_in[0] 27.219 in the block, 27.122 on the
model``.

On its routed wires the test top keeps at least 1.100 ns of setup slack
(``link_out_data[4]``) and 0.191 ns of hold slack (``scan_core_in[31]``) at
any port. Its longest route, to the east edge, moves ``scan_core_out[31]`` by
305 ps at the slow corner.
