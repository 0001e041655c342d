Frozen outline
==============

The block was laid out again in the outline of RTL freeze: a 4:1 die of
5050.08 x 1262.52 um (6.376 mm2, under the 6.41 mm2 goal) in place of
5261.76 x 1315.44 um (6.92 mm2). The synthesized cells (2,157,617 um2 of
113,727 cells) fill 56.01% of the core less the macros, as the floorplan check
measures it from the synthesized netlist.

Floorplan
---------

The macro row keeps the first pass's order and data flow. Only the widths
changed: macro edges without pins now abut their neighbours across 4.8 um with
1.92 um keep-outs, the pin edges keep 6 um, the pair channels are 328 um
(356 before) and the centre channel 226 um (252 before). Each pair's fence adds
a 45.36 um strip of the south band below the whole pair. Run ``outline-1``
found about 68,000 um2 of bank logic in the four strips.

With the first pass's cell mix the channels would have been near 85%. Cells
that only the flow adds were taken back first:

- the 7,805 buffers that synthesis chose are removed before the first
  placement, and repair puts back about 2,200;
- tied pins within a bucket share a tie cell up to the fanout limit of 8. A
  bucket of 19.2 x 7.56 um (``outline-1``) joined 9,495 of 17,227 ties, and one
  of 28.8 x 15.12 um joined 12,806, which leaves 4,341 (6,503 at the end of the
  flow, after repair has split some ties again, against 17,261 in ``wires-1``);
- the scan flops were already the Q-only type, so nothing was left there.

Utilization first read 55.89% (``outline-3``) once synthesis no longer kept the
cells that drove nothing (2.1626 to 2.1576 mm2). Margins of 28 sites in place
of 21 east and west give 56.01% (``outline-4``).

Closure
-------

Every run from ``outline-2`` on routes globally with zero overflow and in
detail with no router marker, in about a minute. The router reports that about
14% of the die asks for more than detailed routing can fill, at worst 126%,
along the pin edges of the banks and at the foot of the centre channel. The
congestion map (``runs/congestion.png``, ``make congestion-map``) shows the
same places. It counts each global-route guide in every gcell that it covers,
so it reads high, and it is a picture of where demand sits, not a figure.

Two flow faults showed on the way. The ECO stage locked every cell but the
changed ones, and in the denser rows four cells found no legal place
(DPL-0033). The cells within 12 um and two rows of a changed cell are now free,
and those that move have their nets routed again. The wires stage repaired
setup only, and on sign-off's fast extraction three scan inputs missed hold by
up to 16 ps (``outline-3``). It now repairs hold to 0.03 ns as well, which
added 1,478 delay and buffer cells.

The floorplan check's scan trace stopped at a hold cell on a chain, which it
did not follow, and reported 599 flops on no chain; it now follows delay cells.

=====================  =================  =================  =================  =================
Figure                 ``wires-1``        ``outline-2``      ``outline-3``      ``outline-4``
=====================  =================  =================  =================  =================
Die (um)               5261.76 x 1315.44  5050.08 x 1262.52  5050.08 x 1262.52  5050.08 x 1262.52
Utilization at freeze  49.5%              56.02%             55.89%             56.01%
Placed, all rows       67%                70.5%              70.2%              70.4%
South band             65.4%              72.1%              71.7%              72.0%
Pair channels          71.8-72.1%         64.8-65.8%         63.9-66.0%         64.0-66.0%
Centre channel         63.7%              73.1%              72.4%              72.9%
Tie cells placed       17,261             4,357              4,356              4,341
Hold cells (groute)    n/a                5,979              3,718              2,932
Overflow               0                  0                  0                  0
Router markers         0                  0                  0                  0
Setup, sign-off RC     +0.128             +0.098             +0.099             +0.063
Hold, sign-off RC      +0.055             +0.005             -0.016             +0.066
Slew or load over      0                  0                  0                  0
Cell area (mm2)        2.90               n/a                n/a                2.83
=====================  =================  =================  =================  =================

``outline-2`` ran on the netlist of 45c8341 with 10.08 um margins, ``outline-3``
on the netlist without the cells that drove nothing, and ``outline-4`` adds the
wider margins and hold repair in the wires stage. Setup and hold are the
wires stage's timing on sign-off's extraction (slow corner with 1.12 times the
capacitance, fast with 0.88), in functional mode. The region limits in
``flow/region_limits.tcl`` are the highest of these three routed placements.
