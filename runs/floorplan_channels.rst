Wider pair channels
===================

Run ``place-4`` left every pair channel at 91 to 93% placed density, because two
banks' queue, port registers and update pipelines take about 150,000 um2 after
scan and repair, three times the plan's estimate. The die cannot grow, so the
width for wider channels has to come from the rest of the macro row.

Change
------

The two peak-list macros now stand upright as well (R90 west, R270 east), with
their pin edges facing a centre channel that holds the peak-list buffer head,
the output FIFO and the link side. The centre shrinks from 850 um to 634.7 um
(two 191.3 um macros and a 252 um channel). The gaps at the die edges and
between pairs shrink from 68 um to the macro keep-outs (10 um at each edge, 20 um
between neighbours). Each pair channel then grows from 260 um to 356 um. The
link pins are packed at a 1.92 um pitch so that they all lie above the centre
channel.

The TopMetal1 straps cross the upright peak-list macros' Metal4 supply pins in
the same macro grid as the banks, so the grid no longer has Metal5 straps.

Densities
---------

Standard-cell area inside each region over its row area, from
``flow/density.tcl`` and ``scripts/check_floorplan.py`` (both give the same
figures):

=========  =============  =============  =============  =============  ======
Region     ``place-4``    ``place-7``    ``place-8``    ``place-9``    Limit
=========  =============  =============  =============  =============  ======
south      59.0%          63.4%          62.4%          64.9%          60%
channel0   91.0%          66.1%          69.2%          71.7%          60%
channel1   92.0%          66.2%          69.9%          72.4%          60%
channel2   92.3%          66.7%          69.8%          72.2%          60%
channel3   92.8%          66.3%          69.5%          71.9%          60%
centre     59.8%          63.0%          62.2%          63.4%          60%
=========  =============  =============  =============  =============  ======

Run ``place-8`` lifts the channel fences after timing-driven placement
(``clock_tree_route.rst``), so the tie cells and repair buffers of the bank
logic now stand in the channels too. Run ``place-9`` adds a tie cell for each
tied pin (0.11 mm2, ``route_closure.rst``).

The 60% limit cannot be reached with the cells there are. The rows outside the
macros and their keep-outs hold 4.18 mm2 and the placed cells of ``place-9``
take 2.77 mm2, so the mean over all rows is 66.2%, and no split of the rows can
bring every region below it. The regions lie within 7 points of that mean.
Reaching 60% everywhere needs about 0.26 mm2 less cell area (for example a
shallower bank queue, or fewer slots) or a larger die, which the 7 mm2 limit does not
allow. The miss stays open in ``signoff/pending`` with these figures.

The queue logic was not moved partly below the pairs. The south band is over
the limit itself, so a fence reaching into it would only move the excess from
one region to the other, and every net between a queue and its update pipeline
would then cross the banks' south edge, where the vertical tracks are scarce
(``clock_tree_route.rst``).

Read registers
--------------

The wider channels let the placer gather each bank's ``bin_read`` flops toward
the adders, away from their ``B_DOUT`` pins, which are spread over the whole
685 um pin edge. Run ``place-5`` missed setup by 0.585 ns on these flops::

    u_bank[4].u_update.bin_read[30]  <- u_bank[4].u_bank_sram.u_sram/B_DOUT  -585.0 ps  656 um

The placement stage now fixes each ``bin_read`` flop on the row beside its own
``B_DOUT`` pin, just outside the keep-out, before timing-driven placement
(256 flops). Run ``place-6`` then met setup with 0.377 ns to spare. Run
``place-7`` moved the signal routing layers to Metal2 to Metal5, as the
platform does, which left one path of the apex detector 65 ps short at
placement, for repair after the tree.

=========  ==============================  ==========  =========
Run        Change                          WNS (ns)    TNS (ns)
=========  ==============================  ==========  =========
place-4    260 um channels                 -0.171      -4.54
place-5    356 um channels                 -0.585      -6.78
place-6    read registers at their pins    +0.377      0.00
place-7    signals on Metal2 to Metal5     -0.065      -0.07
=========  ==============================  ==========  =========

Timing is setup at the slow corner with ideal clocks and placement estimates.

Not checked
-----------

The floorplan check passes on ``place-8`` apart from the region densities,
which it now holds to the plan's limit and reports as open while
``signoff/pending`` lists them. Given a placed DEF whose macros are all R0, it
fails as it should::

    FAIL  banks west to east are N N N N N N N N (R90 then R270 in each pair)
    FAIL  peak-list macros west to east are N N (R90 then R270)
