Clock tree and first route
==========================

The block went from placement through the clock trees, global route and
detailed route to a merged GDS (``make cts groute route gds``). Each stage reads
the database of the stage before it from ``build/flow/`` and saves its own, and
a stage runs again only when the checksum of one of its inputs changes. The
figures below are from runs ``cts-3``, ``groute-3`` and ``route-1``.

Clock trees
-----------

The first tree (``cts-1``) gave the tree builder a buffer distance of 160 um,
half a lane. It strung buffers along the whole south band, 46 levels deep, with
11,989 buffers and 4.5 ns of latency, and was stopped. Without a buffer distance
the tree builder spaces its own trunk. It is limited to 8 sinks a leaf, since
the kit's fanout limit of 8 binds clock nets too.

=============  ========================  ==========  =======  ======  ===========
Clock          Latency (slow)            Skew        Levels   Cells   Slew at
                                                                      registers
=============  ========================  ==========  =======  ======  ===========
``core_clk``   1.74 to 2.35 ns           605 ps      14       4,618   112 ps
``link_clk``   1.40 to 1.42 ns           19 ps       8        79      58 ps
=============  ========================  ==========  =======  ======  ===========

The tree builder spends skew on timing, and the bank macros get their clock
about 0.9 ns ahead of the registers that read them. Together with the read
registers fixed at the ``B_DOUT`` pins (``floorplan_channels.rst``) that covers
the 7.41 ns read path, whose worst end keeps 0.549 ns after routing::

    u_bank[4].u_update.bin_read[30]   required 10.370   arrival 9.821   slack 0.549

Repair after the tree reads the functional constraints again with
``::clock_tree_built`` set, so the port budgets follow the tree. Setup and hold
are repaired in functional mode at both corners with 0.1 ns of hold margin,
then hold on the scan paths in shift mode, then setup again in functional mode.
The tree stage added 2,660 hold buffers and global route another 2,800.

Global route
------------

The first global route (``groute-1``) failed with congestion. The router
counted 9,625 nets that had to climb from the south band into the macro row,
across the line of the banks' south edges (y = 619.2 um), where it had 4,332
vertical tracks (``tools/log_excerpts.rst``).

The channel fences were the cause. Tie cells, repair buffers and clock and hold
cells join no group, so the legaliser pushed every one that served the bank
logic out of the channels and below the banks. Counting the nets with pins on
both sides of that edge gave 1,918 between the bank macros' tied pins and their
tie cells and about 4,900 between the queues and repair buffers. The placement
stage now lifts the fences after timing-driven global placement, once the bank
logic stands in its channels. The count fell to 3,504, and the channels rose
from 66 to 70% with the cells that had been kept out.

============  ==================================  ===========================  ==========
Run           Capacity cuts M2 / M3 / M4 / M5     Over the cut capacity        Short of
                                                                               tracks
============  ==================================  ===========================  ==========
groute-1      0.65 / 0.5 / 0.15 / 0.15, fenced    failed (GRT-0116)            yes
groute-2      0.65 / 0.5 / 0.15 / 0.15            4,110 tracks, 3,061 edges    0 edges
groute-3      0.3 / 0.3 / 0.1 / 0.1               159 tracks, 145 edges        0 edges
============  ==================================  ===========================  ==========

The router reports overflow against the capacity left after the cuts, which
only steer it. No gcell edge of ``groute-3`` needs more tracks than it has, and
the detailed route closed, but 145 edges still exceed the cut capacity. That is
taken as the overflow figure of the requirements, so the target of zero is not
met yet.

Detailed route
--------------

Plain fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) are placed before
detailed routing. The router bridged four nets for antennas and ended clean::

    [INFO DRT-0199]   Number of violations = 3575.    (first iteration)
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations left
    route: 0 antenna violations
    route: 0 wiring faults
    route: 0 unrouted nets
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Timing on extracted wires, with OCV and the functional constraints:

=============  ==============  ==============  =============  =============
Clock          Setup slow      Setup fast      Hold slow      Hold fast
=============  ==============  ==============  =============  =============
``core_clk``   +0.191 ns       +3.036 ns       +0.127 ns      +0.028 ns
``link_clk``   +1.358 ns       +3.560 ns       +0.415 ns      +0.137 ns
=============  ==============  ==============  =============  =============

The worst setup end is ``u_slot[6].u_event_slot.area_high_1[17]``. The
standard-cell area after routing is 2.83 mm2 without fill.

Not checked
-----------

The flow extracts one set of wire values for both corners, so its fast-corner
hold is an estimate until sign-off extracts each corner. Shift-mode slack after
routing was not reported by the flow. The GDS was merged with KLayout from the
final DEF and the kit's cell and macro layouts (``flow/merge_gds.py``).
