The kit's extra DRC rules
=========================

Sign-off's ``drc`` check runs the kit's main rules in every run and its extra
rules only when ``[decks] extra_rules`` is true. A release of over 10,000 cells
leaves the extra rules out, so until release 1.1 they had never run on this
block. Each run below is ``signoff run --only drc`` with the extra rules on and
an output folder of its own, one core per deck.

Run ``drc-extra-1`` read the layout of release 1.0 (commit 5e47026, the GDS of
``signoff-9``) with time-outs raised to twelve times::

    PASS  drc          3 of 3 items passed, 10609 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

Every deck reported no marker. The front-end deck sets the run time.

=====================================================  ==========  =======
Deck                                                   Time (s)    Markers
=====================================================  ==========  =======
main rules, back end (tiled)                           739         0
main rules, front end (tiled)                          758         0
main rules, wells                                      511         0
extra, front end (NW, Act, AFil, Gat, GFil, pSD, Cnt)  10,207      0
extra, latch-up LU.a                                   766         0
extra, latch-up LU.c and LU.c1                         4,642       0
extra, latch-up LU.d                                   1,844       0
extra, latch-up LU.d1                                  1,784       0
extra, metal, via, fill and slot rules                 975         0
=====================================================  ==========  =======

From commit 8d206a3 on, ``signoff/event_processor.toml`` sets
``extra_rules = true`` and raises the time-outs to eight times
(``patience = 8``), so every whole sign-off run includes the extra rules. A
whole run now takes about as long as the front-end deck.

Run ``drc-extra-2`` reads the layout of release 1.1 (the GDS of
``signoff-10``, whose final DEF is byte-identical to the release's) with the
configuration of 8d206a3, whose time-outs of eight times served. It passed
in 10,515 s, every deck again without a marker (front-end extra deck
10,087 s, latch-up LU.c and LU.c1 4,655 s, LU.d 1,863 s, LU.d1 1,810 s,
LU.a 794 s, metal and via rules 997 s)::

    PASS  drc          3 of 3 items passed, 10515 s
            note: density was not checked

Nothing needed fixing. The extra rules have not yet run inside a whole
sign-off run: ``make signoff`` was not run as a whole on the release
checkout (``runs/release_1_1.rst``).

The kit's density rules were not run (``decks.density`` is false). The block
carries filler cells but no metal or active fill, which the chip adds, and the
density rules only mean something after that fill.
