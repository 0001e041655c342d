First placement of the full block
=================================

The full RTL at ``SLOTS = 8`` was taken through synthesis, the floorplan with
scan swap and grid, and placement with scan stitching, setup repair and
legalisation (``make place``, about one minute of layout on 8 threads after
15 s of synthesis). The figures below are from run ``place-4``.

Size
----

Synthesis gives 113,971 cells, 26,820 of them registers, and 4.56 mm2 with the
ten macros (2.15 mm2 of standard cells). That is near the planned 110,000
cells, so ``SLOTS`` stays at 8. After the scan swap (14.5 um2 a flop), port
buffers, tie cells and repair, the placed standard-cell area is 2.68 mm2, in a
6.92 mm2 die (5261.8 x 1315.4 um).

Timing
------

=========  ==========  =========  ===========
Clock      WNS (ns)    TNS (ns)   Failing ends
=========  ==========  =========  ===========
core_clk   -0.171      -4.54      39
link_clk   0.000       0.00       0
=========  ==========  =========  ===========

Every failing end is a ``bin_read`` register of a bank update, fed straight from
the macro's ``B_DOUT`` (7.41 ns after the clock at the slow corner), with no
logic in between::

    u_event_path.u_bank[7].u_update.bin_read  <- u_bank[7].u_bank_sram.u_sram/B_DOUT  -170.6 ps
    u_event_path.u_bank[4].u_update.bin_read  <- u_bank[4].u_bank_sram.u_sram/B_DOUT  -150.4 ps
    u_event_path.u_bank[1].u_update.bin_read  <- u_bank[1].u_bank_sram.u_sram/B_DOUT  -142.0 ps

The clock is still ideal here. The plan gives the macros their clock early
from the tree to cover this path, which is the clock tree stage's work.

Diagnosis and fixes
-------------------

``place-1`` left the bank logic where wire length alone put it: the update
pipeline of bank 0 lay 2.2 mm from its macro (``bin_read`` -0.66 ns, ``A_DIN``
-0.79 ns). Fencing the bank registers into their pair's channel (``place-2``)
made it far worse (-9.2 ns), because the gates between them were flat-named
and stayed outside. Synthesis now keeps ``bank_queue`` and ``bank_update``
apart, so every gate carries its bank's path and joins the fence
(``place-3``). The remaining misses then came from the recovery paths of the
core reset (``u_core_reset.held``, 8.9 ns of buffers across the die, -2.38 ns)
and the paths into the slots. Setup repair at placement (``place-4``) cleared
both in 13 s.

Region densities
----------------

=========  ===========  ===========  ========
Region     Rows (um2)   Cells (um2)  Density
=========  ===========  ===========  ========
south      3,130,553    1,846,233    59.0%
channel0   164,189      149,488      91.0%
channel1   164,518      151,299      92.0%
channel2   164,518      151,912      92.3%
channel3   164,189      152,335      92.8%
centre     224,710      134,403      59.8%
=========  ===========  ===========  ========

The channels miss the 60% limit by far. Two banks' queue, port registers and
update pipelines take about 150,000 um2 after scan and repair, against about
52,000 um2 in the plan's estimate, and a 260 um channel has 164,000 um2 of rows.
Holding them at 60% would take channels of about 370 um, and the row of four
pairs and the 850 um centre would then be 5.39 mm long, wider than the core.
The outline cannot grow by that much inside 7 mm2. This needs a decision on the
floorplan or the bank logic (queue depth, or ``SLOTS``) before the outline is
frozen.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on this layout (outline, macros,
keep-outs, pins, layers, 32 core chains of 824 to 828 flops and 2 link chains of
211 to 213 flops, none ending on a synchroniser's first stage). Given a copy of
the settings with the signal layers set to Metal1-TopMetal1 it fails::

    FAIL  signal layers Metal1-TopMetal1
    check: 1 failed

It reports the row utilization but does not yet hold the region densities.

Constraints
-----------

The early sign-off check on this layout's DEF, in both modes, passes (run from
a scratch copy of the tree, since ``design.json`` does not exist yet; the
proposed ``flow`` entry was ``{"config": "flow/settings.tcl", "sdc":
["constraints/func.sdc"]}``), in about 2.5 minutes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL event_processor (not signed off)

Not done
--------

No clock tree, hold repair, global or detailed route of the full block was run.
Placement timing is from estimated wires with ideal clocks.
