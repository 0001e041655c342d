Static drop at the chip's feed points
=====================================

Until now sign-off fed ``VDD`` and ``VSS`` over the whole length of every
TopMetal1 supply pin. The chip feeds them only where its TopMetal2 straps cross
the block's TopMetal1 straps of the same net, so the drop was judged again with
those crossings as the sources, on the layouts of ``eco-1`` and ``eco-2``.

Feed points
-----------

The integration notes allow the chip's straps a pitch of at most 200 um for
each net, with the first and last within 100 um of the south and north core
edges. The core runs from y = 11.34 um to y = 1304.10 um. With the outer straps
at the full 100 um, the 1092.76 um between them need six intervals, so each net
gets seven straps at a pitch of 182.13 um (y = 111.34, 293.47, 475.59, 657.72,
839.85, 1021.97 and 1204.10 um). That is the widest spacing that the notes
allow, and it leaves every point of a TopMetal1 strap within 100 um of a feed.
A pair's ``VDD`` and ``VSS`` straps lie a few microns apart, which the drop does
not notice, so both nets are fed on the same seven lines.

Each point sits at the centre of a TopMetal1 strap of the net (``VDD`` at
x = 67.88 um and every 75.6 um after, ``VSS`` 37.8 um to the west of each),
which gives 483 points for ``VDD`` on 69 straps and 490 for ``VSS`` on 70.
``scripts/feed_points.py`` derives them from the routed DEF and writes the
``[power]`` table::

    feed points: core 11.34 to 1304.10 um, 7 chip straps a net at 182.13 um
    feed points: VDD 69 straps, 483 points
    feed points: VSS 70 straps, 490 points

Result
------

Both partial runs (``--only power,ir``) passed. On ``eco-2``, at 161.2 mW from
the workload::

    PASS  ir           2 of 2 items passed, 1085 s
            note: static, with ideal supplies: VDD at the 483 points of power.sources; VSS at the 490 points of power.sources

The whole sign-off run ``signoff-4`` judged the same layout at the same time,
still fed over every pin, which gives the change on one layout:

======================================  ==============  ==============
Run and feeding                         ``VDD``         ``VSS``
======================================  ==============  ==============
``eco-1``, feed points                  2.03 mV, 0.17%  1.86 mV, 0.16%
``signoff-4``, every TopMetal1 pin      1.60 mV, 0.13%  1.53 mV, 0.13%
``eco-2``, feed points                  1.83 mV, 0.15%  1.75 mV, 0.15%
======================================  ==============  ==============

On ``eco-1`` the whole run ``signoff-2`` had given 0.17% for the worse net,
fed over every pin. The block's share is 2% of the supply on each rail, so both
nets keep more than 90% of it in hand.

On ``eco-2`` the worst ``VDD`` node lies at (2589.6, 22.7) um, at the south
core edge below the centre channel, with either feeding. It is 89 um south of
the first feed line, and the TopMetal1 strap adds 0.23 mV there, against a
block share of 24 mV. As the strap formula of the integration notes predicts,
nearly all of the drop lies in the Metal1 rails between the straps and in the
stacked vias.

The solver's currents give the densities, which sign-off does not judge. On
``eco-2`` the largest current in a TopMetal1 segment is 0.69 mA, beside a feed
point, against 48 mA for a 3.2 um strap at the LEF's 15 mA/um. The largest
current in a stacked via is 0.12 mA, against 0.4 mA for each of its eight cuts
on every layer.

Not checked
-----------

The run used the typical corner, which is sign-off's default for power. The
resistance of the chip's TopVia2 arrays and straps is left out, since it
belongs to the chip's 1% share. The chip's actual strap positions are not known
yet. Any layout within the notes' rules feeds the block at least as densely as
these points.
