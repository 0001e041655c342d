Release 2.1
===========

Release 2.1 is commit bc803ed: release 2.0's netlist and flow, with the
peak-list head of 16 words at every ``SLOTS`` and both grades' limits holding the static IR
drop to the block's 2% share. One GDS, LEF, netlist, SPEF and pin order serve
both speed grades, with ``core_clk`` at 125 MHz (8.000 ns) or at 114 MHz
(8.771 ns). Release 2.0 stays named at commit 242dbb3.

Peak-list head
--------------

The head depth was twice the next power of two at or above ``SLOTS``: 8
entries at ``SLOTS`` = 3 and 4. There a burst inside the interface's
``2n + 14`` bound lost words. ``make peak-head`` builds the block at
``SLOTS`` = 3 and sends ten words with apexes on lanes 0, 2 and 4 (30 peak
words in 10 cycles). On the RTL before the mend (f46ff66) 26 peak words
reached ``link_out`` and ``PEAK_DROPS`` read 4; on the mended RTL all 30
arrive in apex order and ``PEAK_DROPS`` reads 0. The same burst also passed at
``SLOTS`` = 4, 5 and 8 in a Verilator build with assertions (by hand, not
part of ``make ci``).

At ``SLOTS`` = 8 the head had 16 entries already. The netlist synthesized
from the mended RTL is byte for byte the one synthesized from f46ff66, so no
flow stage after synthesis ran again, and no ECO or metal change was needed.
``make equivalence-route`` proved the routed netlist of that build
(``5_4_wires.def``, scan chains stitched) equal to the mended RTL in
functional mode::

    equivalence: verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0 ...
    equivalence: PASS, build/checks/route/5_4_wires.v equals the RTL (235 s)

Build
-----

A fresh clone of the project at bc803ed, with the locked files copied
(``git status`` clean) and an empty build folder, ran ``make gds`` in 16
minutes. Its synthesized netlist, routed DEF and final DEF are byte for byte
those of a build of f46ff66 made from an empty folder the same day, and
``make same-layout`` found its GDS identical to that build's in all
22,969,088 records, with the write dates left out. The flow inputs of
f46ff66 are those of 242dbb3, so the layout is built as release 2.0's was;
the DEF of release 2.0's build was not kept, so the two were not compared
file by file, and every sign-off figure below equals release 2.0's. For the
next comparison, the SHA-256 of this build's ``synth.v`` is
``8d221f68138453cf480ccd518daa97918fdcc9729c4fdf0ae3fc438ac54ce842`` and
that of ``6_final.def`` is
``736ce77aa7b17ec2a7147da4933ef060e1e9e5ad62fc6a454b3d3077f0b1da87``. Both release runs read that checkout and
build, one after the other.

Release runs
------------

``signoff run signoff/event_processor_125.toml --release`` (run
``release-2.1-125``) passed in 32 minutes, and ``signoff run
signoff/event_processor.toml --release`` (run ``release-2.1-114``) in 32
minutes, at the default job count. Their last lines::

    SIGNOFF PASS event_processor_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS event_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each passed lock, design, size, structure, antenna, placement, grid,
crossings, equiv, parasitics, electrical, corners, slack (39 of 39), bench
(16 of 16), lvs (11 of 11), coverage, drc, macros, routing, power, gatesim
(24 of 24), mutants (2 of 2), clocks, exceptions, constrained, sdc, rtl, ir,
goals and record (18 of 18, against ``runs/signoff.csv``). The ir check
judges both rails against 2%; its items in ``release-2.1-125``::

    drop/VDD  0.13167 % (at most 2), 1.58 mV at hold57838 (2700.02, 11.004)
    drop/VSS  0.1205 % (at most 2), 1.45 mV at rebuffer28006 (2699.41, 14.872)

=================================  ====================  ====================
Figure                             ``release-2.1-125``   ``release-2.1-114``
=================================  ====================  ====================
core period (ns)                   8.000                 8.771
setup, slow corner (ns)            +0.061                +0.808
hold, fast corner (ns)             +0.080                +0.080
recovery, slow corner (ns)         +1.518                +2.265
shift setup, slow corner (ns)      +24.5                 +24.5
IR drop, VDD (limit 2%)            0.132% (1.58 mV)      0.120% (1.44 mV)
IR drop, VSS (limit 2%)            0.121% (1.45 mV)      0.115% (1.38 mV)
power (mW)                         173.1                 159.1
=================================  ====================  ====================

The figures are those of release 2.0. The worst setup end
of both grades is inside ``baseline`` (``word_sum[0]`` to ``running[77]``),
and the worst hold end is a bank clear address at the fast corner. Power is
on the bench's workload at the typical corner, and the SRAM macros have only
a typical model, so power and IR drop are estimates.

Views and test chip top
-----------------------

On the same checkout and build, after the release runs, ``make views`` wrote
the hand-off views and its check passed, and ``make chip-top`` then passed on
those views, with ``scan_en`` hold at +0.163 ns at the fast corner in the
block and +0.161 ns on the model, as in release 2.0.

Landing checks
--------------

On a fresh clone of e8473d6 (the record of the release runs, which changes
only documents after bc803ed) with an empty HOME and an empty build folder,
``.ci/run`` ran with every other environment variable cleared. The grades'
agreement, ``ci-bench`` (lock, design, bench 16 of 16, mutants, coverage),
``ci-bench-125`` and ``bench-periods`` (72 runs and both trials) passed in
53 minutes; synthesis then stopped because ``FLOW_HOME``, which the flow
settings read from the machine's environment, was cleared. In the same
clone, with the machine's environment and the empty HOME, ``make
tools-check`` and the remaining targets of ``make ci`` (``ci-flow``,
``mutant-proofs``, ``correct-proofs``, ``slot-sum-proofs``, ``peak-head``)
passed in 24 minutes: the flow through the wires stage, the routed
netlist's equivalence to the RTL (216 s), scan shift, reset state, reset
domains, dangling cells, the proofs, and the peak-list head burst (passing
on the RTL, failing on the 8-word copy with 26 of 30 words and
``PEAK_DROPS`` 4).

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
- The locked testbench builds the block at ``SLOTS`` = 8 only; the one
  directed burst of ``make peak-head`` is the only simulation at
  ``SLOTS`` = 3.
