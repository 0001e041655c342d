Closure at 125 MHz
==================

Release 1.1, timed at 8.000 ns, missed setup by 0.622 ns at 333 ``core_clk``
ends (``runs/baseline_125.rst``). That layout was built to 8.771 ns. The
closure took four steps, each judged on the wires stage, which extracts and
times the routed design as sign-off does, and then by sign-off's own slack and
electrical checks:

1. The unchanged release RTL built to 8.000 ns (run ``rebuild125-1``).
2. The macro clocks split between read and write in the clock-tree stage
   (run ``split125-1``).
3. The RTL fixes of the stitch lanes, the lane corrector and the bank queues
   (run ``merged-1``), then a read clock that climbs the tree to a measured
   lead and a second wires pass that sizes (``merged-2``).
4. The RTL fixes of the event slots and the peak-list writes on top
   (``cand-1``).

Figures are at the slow corner with OCV and 0.240 ns of setup uncertainty, and
hold at the fast corner. The wires stage reads the flow's extraction scaled as
sign-off scales it, so its figures are a close forecast of sign-off's and not
sign-off's own. The macros' Liberty views are the kit's slow and fast ones.

Rebuild at 8.000 ns
-------------------

Synthesis, placement and every repair aim at the configuration's period, so
building the release RTL to 8.000 ns closed most classes without a change:
the settings fan-out, the low-gain shifter, the bank queues, ``readout``,
``compact`` and ``lane_correct`` were sized and buffered to the new period.
What was left is the bank read, whose path has no cell to size::

    timing: 5_4_wires core_clk setup slow WNS -0.009 ns TNS -0.04 ns over 6 ends
    timing: 5_4_wires core_clk hold fast WNS 0.082 ns TNS 0.00 ns over 0 ends

All six ends are ``bin_read`` registers of bank 3. The tree builder hangs both
ports of a bank macro on one leaf, or on two leaves of one parent, and leads
the read registers by whatever its balancing leaves.

Macro clocks split between read and write
-----------------------------------------

``flow/cts.tcl`` now edits the tree after it is built. ``B_CLK`` of each bank
moves up the tree, and ``A_CLK`` of each bank and peak-list macro gets a
``buf_4`` of its own beside the pin, which clocks the write about 0.27 ns after
the read. In ``split125-1`` the read moved one buffer up:

====  ===========  ======  ========  =========
Bank  A_CLK-B_CLK  Lead    Read WNS  Write WNS
====  ===========  ======  ========  =========
0     +0.259       +0.692  +0.1663   +1.5251
1     +0.310       +0.908  +0.3255   +0.6416
2     +0.285       +0.942  +0.3741   +0.6057
3     +0.270       +0.641  +0.0895   +1.2201
4     +0.272       +1.002  +0.4208   +0.4884
5     +0.274       +0.757  +0.1468   +1.4286
6     +0.178       +0.624  +0.0639   +0.3787
7     +0.274       +0.897  +0.3776   +0.9255
====  ===========  ======  ========  =========

Sign-off's slack and electrical checks passed under both configurations on
this layout, the only failing item at 125 MHz being the pending row that no
longer had anything under it::

    signoff run signoff/event_processor_125.toml --only slack,electrical   (split125-se125)
    PASS  electrical   19 of 19 items passed, 422 s
    FAIL  slack        39 of 40 items passed, 423 s
            fail pending/*: nothing fails under the pending row event_processor_125:slack: remove the row
    figures: period_ns=8 setup_slack_ns=0.047518 hold_slack_ns=0.085339

    signoff run signoff/event_processor.toml --only slack,electrical       (split125-se114)
    PASS  electrical   19 of 19 items passed, 414 s
    PASS  slack        39 of 39 items passed, 416 s
    figures: period_ns=8.771 setup_slack_ns=0.79452 hold_slack_ns=0.085339

The timing, layout and logic groups at 125 MHz (``split125-tll``) passed every
check but that pending row: size, placement, structure, grid, antenna, equiv,
crossings, macros, parasitics, electrical, corners, power (170.4 mW on the
workload at the typical corner, of which 6.4 mW in the macros from their
typical-only model, an estimate), exceptions, constrained, clocks, sdc,
routing, rtl and ir (VDD 0.167%, 2.01 mV; VSS 0.136%, 1.63 mV).

The class table of ``make timing-record`` on that run's extraction agreed with
sign-off to the picosecond. Every class passed, but with little in hand:

===============  ==========  =========================================
Capture unit     Worst (ns)  Ends under +0.2 ns
===============  ==========  =========================================
``bank_queue``   +0.048      11 (a clock-gate enable from ``channel_event``)
``event_slot``   +0.054      18 (the window sums, 26 cells, no buffer)
``bank_update``  +0.064      89 (bank reads)
``peak_sram``    +0.090      9 (writes from ``head_read_pointer``)
``lane_correct`` +0.090      1
``stitch_lane``  +0.114      12
===============  ==========  =========================================

RTL fixes and the read clock's lead
-----------------------------------

Each class above that was closed only by sizing was then fixed at its cause:

- Stitch lanes (92 baseline ends): the first stitch cycle ends at a register
  of the delayed low-gain sample beside each lane, and the multiply, round
  and select follow in the second cycle, with a copy of the gain per lane
  loaded one cycle after ``word_settings`` and a copy of the delay and a
  shifter per group of four lanes. The 592 half-product registers are gone.
- ``lane_correct`` (2 ends): the threshold test is the sign of
  w - b - T - 1, beside the saturation, proved equal to the old form by
  ``make correct-proofs``.
- Bank queues (48 ends): each queue registers its own match of the slot
  events to its bank, decoded ahead of the channel registers, and each bank
  takes its own copy of ``readout``'s sweep read strobe (the baseline's one
  end from ``sweep_read``).
- Event slots (5 ends): the seven window samples are reduced by carry-save
  adders in the first slot stage and added once in the second.
- Peak-list writes (7 ends): each macro has its own registered write entry,
  loaded with the head pointer, so the pointer's adder and fan-out leave the
  write path.

No cycle moved at any port, and each copy has an assertion that it equals
what it replaces. The first build with the stitch and queue fixes
(``merged-1``) lost what the RTL gained to the read clock of one bank, since
one buffer up the tree gives a lead that depends on the build:

====================  ===============  =============  ===============================
Run                   5_4_wires WNS    Hold (fast)    Worst unit
====================  ===============  =============  ===============================
``rebuild125-1``      -0.009 ns        +0.082 ns      ``bank_update`` (bank 3 reads)
``split125-1``        +0.048 ns        +0.085 ns      ``bank_queue``
``stitch125-1``       -0.085 ns        +0.001 ns      ``event_slot``
``merged-1``          -0.082 ns        +0.088 ns      ``bank_update`` (bank 2 reads)
``merged-2``          +0.079 ns        +0.084 ns      ``bank_update``
``cand-1``            +0.113 ns        +0.085 ns      ``readout``
``cand-2``            +0.061 ns        +0.080 ns      ``baseline``
====================  ===============  =============  ===============================

``stitch125-1`` had the stitch fixes alone. ``merged-2`` let ``B_CLK`` climb
until it led its read registers by 0.8 ns at the tree stage, and sized cells
in the second wires pass. Without that pass one peak-list write stayed at
-0.221 ns through two ``inv_2`` on 0.3 pF of wire. The final leads of
``merged-2`` against the leads at the tree stage put each bank's worst read
0.47 to 0.68 ns under its lead, so the lead was raised to 0.95 ns.

A trial with synthesis at high effort on the stitch fixes alone
(``high125-1``) gave -0.047 ns (event slots), no better than the default
effort, and was dropped.

``cand-1`` added the event slot and peak-list fixes and the lead of 0.95 ns.
It met setup by 0.113 ns, but sign-off's electrical check failed in every
mode and corner of both grades on one pin::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_1_core_clk/X 9 (at most 8)

One ``B_CLK`` had climbed onto a leaf that already drove eight sinks. The
climb now goes on past a tap with no room, and ``cand-2`` is the layout that
the flow of commit d0f0da5 builds.

The final layout
----------------

Sign-off's slack and electrical checks on ``cand-2``::

    signoff run signoff/event_processor_125.toml --only slack,electrical   (cand2-se125)
    PASS  electrical   19 of 19 items passed, 382 s
    FAIL  slack        39 of 40 items passed, 384 s
            fail pending/*: nothing fails under the pending row event_processor_125:slack: remove the row
    figures: period_ns=8 setup_slack_ns=0.061321 hold_slack_ns=0.079836

    signoff run signoff/event_processor.toml --only slack,electrical       (cand2-se114)
    PASS  electrical   19 of 19 items passed, 383 s
    PASS  slack        39 of 39 items passed, 384 s
    figures: period_ns=8.771 setup_slack_ns=0.80832 hold_slack_ns=0.079836

Under the 114 MHz configuration the timing, layout and logic groups then
passed on this layout, 20 checks in 32 minutes (``cand2-tll114``): size,
placement, structure, grid, antenna, crossings, equiv, parasitics,
electrical, corners, slack, power (159.1 mW on the workload at the typical
corner), macros, clocks, constrained, exceptions, sdc, routing, ir (VDD
0.120%, 1.44 mV; VSS 0.115%, 1.38 mV) and rtl.

The project's own checks passed on the same build: equivalence of the
synthesized and routed netlists to the RTL, the scan shift simulation (34
chains, each 96 bits after exactly its length), the reset-state runs, the
reset domains, the dangling cells, the mutant and threshold proofs, the
floorplan check and the early constraint check. ``make views`` passed, and
``make chip-top`` passed with the shift enable's hold at +0.163 ns at the fast
corner in the block. The bench at 8.771, 8.333 and 8.000 ns, plain and late
(``bench-periods-2``), passed 72 of 72 runs with both trials failing as they
must, and sign-off's bench, coverage and mutant checks passed under the
114 MHz configuration (``ci-bench-2``: lines 99.825%, branches 99.176%,
mutants 30 of 30 and 20 of 20, against 99.821%, 99.155%, 30 and 20 at
release 1.1).

The layout keeps release 1.1's outline, pins, grid and macros: the die area,
the PINS and SPECIALNETS sections and the macros' placements of its final DEF
are identical to release 1.1's, and so is the pin order that ``make views``
writes.

The pending row was then removed (commit 37637af). ``make timing-record`` on
``cand2-se125``'s extraction agrees with sign-off to the picosecond at both
corners. Setup by class at 8.000 ns:

==============  =====  =======  ==========  ===========================================
Class           Ends   Failing  WNS (ns)    Worst end
==============  =====  =======  ==========  ===========================================
within a unit   15675  0        +0.0613     ``baseline`` running sum, 29 cells
SRAM write      600    0        +0.1231     bank 1 ``A_DIN[13]``
between units   9779   0        +0.2899     ``apex_detect`` 4 to 3
SRAM read       384    0        +0.4055     bank 2
port            864    0        +0.5991     ``adc_hg[171]``
reset           12057  0        +1.5177     ``u_core_reset.held`` to ``peak_stage``
crossing bound  116    0        +1.8409     ``request_crossing``
scan chain      26563  0        +3.6439
==============  =====  =======  ==========  ===========================================

The classes of the baseline, by capture unit, from release 1.1's layout at
8.000 ns to ``cand-2``:

===============  =========================  ==========  ==========  ==============================================
Capture unit     Baseline (ends, worst ns)  split125-1  cand-2      Fix
===============  =========================  ==========  ==========  ==============================================
``bank_update``  167, -0.186                +0.064      +0.177      read clock up the tree to a 0.95 ns lead
``stitch_lane``  92, -0.622                 +0.114      +0.104      delayed sample registered, gain and delay copies
``bank_queue``   48, -0.386                 +0.048      +0.175      match registered per bank, strobe per bank
``peak_sram``    7, -0.373                  +0.090      +0.525      write entry per macro, write clock buffer
``readout``      7, -0.171                  +0.169      over +0.6   rebuilt at 8.000 ns (drive)
``event_slot``   5, -0.270                  +0.054      +0.162      carry-save window sum
``apex_detect``  3, -0.211                  +0.171      +0.290      rebuilt at 8.000 ns (placement)
``lane_correct`` 2, -0.145                  +0.090      over +0.6   threshold test beside the saturation
``compact``      1, -0.082                  +0.150      +0.280      rebuilt at 8.000 ns (drive)
``bank_sram``    1, -0.058                  +0.378      +0.123      write clock buffer
``baseline``     0, +0.046                  +0.289      +0.061      none
===============  =========================  ==========  ==========  ==============================================

``readout``, ``apex_detect`` and ``compact`` had drive and placement causes,
which synthesis, placement and repair at 8.000 ns answered without an RTL
change. ``baseline`` is now the worst unit: a running sum of 29 cells inside
the unit with 2 buffers, which no fix touched and which passed at +0.046 ns in
the baseline.

The bank macros on ``cand-2`` (late arrivals at the slow corner, ns):

====  =====  ===========  ======  ========  =========
Bank  B_CLK  A_CLK-B_CLK  Lead    Read WNS  Write WNS
====  =====  ===========  ======  ========  =========
0     1.185  +0.526       +1.102  +0.5798   +1.0515
1     1.187  +0.575       +1.124  +0.5540   +0.1231
2     1.398  +0.614       +0.962  +0.4055   +1.0813
3     1.170  +0.844       +1.252  +0.6807   +0.8597
4     1.439  +0.584       +1.003  +0.4765   +0.7488
5     1.241  +0.782       +1.188  +0.6260   +1.5194
6     1.054  +1.033       +1.392  +0.7151   +0.3785
7     1.058  +0.918       +1.360  +0.6973   +1.2673
====  =====  ===========  ======  ========  =========

What the fixes moved:

- Recovery from ``u_core_reset.held`` is +1.518 ns at the slow corner
  (+0.057 ns in the baseline), with one synchroniser and no buffer tree.
  Removal is +0.474 ns at the fast corner.
- Hold is +0.080 ns at the fast corner, on a bank write, against +0.082 ns in
  release 1.1. The layout holds 7,490 hold cells (6,492 in release 1.1):
  3,871 on scan paths, 1,746 between units, 1,243 within units, 482 at ports,
  146 at the SRAM writes and 2 on the scan enable.
- The core clock tree has 4,764 buffers and 3 to 12 levels. The registers
  see their clock from 2.238 to 2.869 ns (mean 2.418 ns) at the slow corner,
  the bank macros from 1.054 to 2.086 ns and the peak-list macros at 1.735 ns.
- Synthesis at 8.000 ns gives 113,979 cells; they fill 55.58% of the core
  less the macros, against 56.01% for the netlist at freeze, in the same
  outline. The placed densities are south 71.2%, pair channels 63.5 to 65.2%
  and centre 71.6%, under the limits of ``flow/region_limits.tcl``.
- Power and IR drop at 8.000 ns were measured on ``split125-1`` (170.4 mW,
  0.167%); the whole sign-off run of ``cand-2`` gives them for this layout.

Whole sign-off at 125 MHz
-------------------------

``signoff run signoff/event_processor_125.toml --record`` ran on the build of
``cand-2`` (run ``signoff-12``, eight jobs, started at commit 37637af). These
checks passed, in the order they finished::

    PASS  lock, design, size, structure, placement, equiv, crossings,
          antenna, bench (16 of 16), grid, coverage, parasitics, electrical,
          corners, slack (39 of 39), lvs (11 of 11), power, exceptions,
          clocks, constrained, sdc, routing, ir, rtl, macros,
          gatesim (24 of 24), mutants (2 of 2)

DRC with the kit's extra rules passed last, after 14,447 s, and the run took
241 minutes in all::

    PASS  drc          3 of 3 items passed, 14447 s
    figures: ... power_mw=173.07 period_ns=8 setup_slack_ns=0.061321 hold_slack_ns=0.079836 ...
    SIGNOFF PASS event_processor_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop is 0.132% on VDD (1.58 mV) and 0.121% on VSS, and power 173.1 mW on
the workload at 8.000 ns (macros from their typical-only model, an estimate).
The run renewed the 125 MHz rows of ``runs/signoff.csv``.

The 114 MHz grade on the same layout
------------------------------------

``signoff run signoff/event_processor.toml --only
function,logic,layout,timing --record`` ran on the same build (run
``rec114``, 52 minutes). It renewed all 16 figures of the 114 MHz rows of
``runs/signoff.csv``, which were still those of ``signoff-11`` on release
1.1's layout. Its 25 checks passed::

    PASS  slack        39 of 39 items passed, 1164 s
    PASS  gatesim      24 of 24 items passed, 2403 s
    PASS  power        4 of 4 items passed, 2461 s
    PASS  ir           2 of 2 items passed, 3084 s
    figures: ... power_mw=159.14 period_ns=8.771 setup_slack_ns=0.80832 hold_slack_ns=0.079836 ...
    SIGNOFF PARTIAL event_processor (not signed off): 25 passed; not applicable: frozen, record; not run: lock, drc, lvs, rebuilt, levels, goals, faults

The decks and project groups were left out of ``rec114``. The GDS is the one
that ``signoff-12`` passed DRC and LVS on.

Four-state bench on the final RTL
---------------------------------

``make bench-sim`` ran every bench run of the design description in the
four-state simulator, then each again with synchronisers that resolve late,
at 8.000 ns (run ``bench-sim-125``, 1 min 51 s) and at 8.771 ns
(``bench-sim-114``, ``FLOW_CONFIG=signoff/event_processor.toml``, about
2 minutes). All 24 runs of each passed. These are the only runs that evaluate
the assertions that each duplicated register equals what it replaces: the
per-lane gain and delay copies of the stitch lanes, the bank queues'
matches, the sweep read copies and the peak-list write entries. None failed.

Window sum proof
----------------

``make slot-sum-proofs`` (in ``make ci``) proves the event slot's carry-save
window sum equal to the form it replaced, the two split sums of 18 bits added
in stage 2, over every input sequence: every field of each valid bin and
peak event is compared, and every valid flag on each cycle. The proof reads
the clock gates as open, so it covers the sum and not the gating, and starts
registers without reset at zero, which no valid event can carry with the
gates open. ABC's signal correspondence (two frames) decides it ahead of
``pdr``, in 8 s. A copy whose carry words are not shifted fails at a valid
bin event in step 3, in 2 s::

    window sum proof: PASS, the patched slot equals the RTL at every valid event (7 s)
    window sum proof: FAIL, the patched slot differs at bin_fields in step 3, peak_fields in step 5 after 1 s

Not checked
-----------

The wires-stage figures are the flow's own forecast; the sign-off figures
above are sign-off's. The whole run of the 114 MHz configuration on
``cand-2`` was not made before the release runs.
