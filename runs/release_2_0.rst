Release 2.0
===========

Release 2.0 is commit 242dbb3: the layout built to 8.000 ns (run ``cand-2``)
with its records, proofs and documents. One GDS, LEF, netlist, SPEF and pin
order serve both speed grades, with ``core_clk`` at 125 MHz (8.000 ns) or at
114 MHz (8.771 ns). Release 1.1 stays named at commit 8d206a3.

Build
-----

A fresh clone of the project at commit fe97189, with an empty build folder,
ran ``make gds`` in 24 minutes. Its synthesized netlist, routed DEF and final
DEF are byte for byte those of ``cand-2``, and its GDS has the same shapes
(a shape comparison of the two GDS files found no difference; only the
files' time stamps differ). Between fe97189 and 242dbb3 only documents,
records, the window sum proof, the tools check and the ``ci`` list of the
Makefile changed, none of them an input of a flow stage. The clone was then
brought to 242dbb3 and given the locked files, with nothing left
uncommitted, and ``make gds`` rebuilt nothing, since each stage is keyed by
the content of its inputs. Both release runs read that checkout and build,
one after the other.

Release runs
------------

``signoff run signoff/event_processor_125.toml --release`` (run
``release-2.0-125``) passed in 53 minutes, and ``signoff run
signoff/event_processor.toml --release`` (run ``release-2.0-114``) in 49
minutes, at the default job count. Their last lines::

    SIGNOFF PASS event_processor_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS event_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each passed lock, design, size, structure, antenna, grid, crossings,
placement, equiv, coverage, bench (16 of 16), parasitics, electrical,
corners, slack (39 of 39), macros, lvs (11 of 11), exceptions, clocks,
constrained, sdc, drc, gatesim (24 of 24), power, mutants, routing, rtl, ir,
goals and record (18 of 18, against ``runs/signoff.csv``).

=================================  ====================  ====================
Figure                             ``release-2.0-125``   ``release-2.0-114``
=================================  ====================  ====================
core period (ns)                   8.000                 8.771
setup, slow corner (ns)            +0.061                +0.808
hold, fast corner (ns)             +0.080                +0.080
recovery, slow corner (ns)         +1.518                +2.265
shift setup, slow corner (ns)      +24.5                 +24.5
IR drop, VDD                       0.132% (1.58 mV)      0.120% (1.44 mV)
IR drop, VSS                       0.121% (1.45 mV)      0.115% (1.38 mV)
power (mW)                         173.1                 159.1
=================================  ====================  ====================

The worst setup end of both grades is inside ``baseline`` (``word_sum[0]``
to ``running[77]``), and the worst hold end is a bank write at the fast
corner. The layout holds 7,490 hold cells (timing record of ``cand-2``).
Power is on the bench's workload at the typical corner, and the SRAM macros
have only a typical model, so power and IR drop are estimates.

Views and test chip top
-----------------------

On the same checkout and build, after the release runs, ``make views`` wrote
the hand-off views (GDS, LEF, functional Liberty of each grade at the slow
and fast corners, scan shift Liberty, netlist, SPEF, the SDC of each grade
and the pin order) and its check passed in 55 s. ``make chip-top`` then
passed on those views in 4 minutes, with ``scan_en`` hold at +0.163 ns at the
fast corner in the block and +0.161 ns on the model.

Landing checks
--------------

``.ci/run`` ran on a fresh clone of 242dbb3 with an empty HOME and an empty
build folder, and passed in 105 minutes: the grades' agreement, sign-off's
lock, design, bench, coverage and mutant checks at 114 MHz and lock, design
and bench at 125 MHz, the bench at 8.771, 8.333 and 8.000 ns, the flow
through the wires stage, and the project's checks and proofs, among them
the window sum proof (equal in 7 s, and the unshifted carry copy failing at
a valid bin event in step 3).

Not checked in the release runs
-------------------------------

- Sign-off leaves the kit's extra DRC rules out of a release run above
  10,000 cells (``note: the kit's extra rules were not run: this is a release
  of over 10,000 cells``). They ran on the same shapes in the whole run
  ``signoff-12`` and found nothing.
- The kit's density rules are not run. The block has filler cells but no
  metal or active fill, which the chip adds.
- Inside the SRAM macros, which are the kit's black boxes, neither DRC nor
  LVS looks.
