Runs
====

Each row is one run of the flow on the full design at ``SLOTS = 8``, or the
one-pair trial. Setup (WNS, TNS) is at the slow corner and hold at the fast
corner, both with OCV and uncertainty in functional mode. Up to placement the
clocks are ideal and the wires estimated, after the tree the clocks are
propagated, global-route rows use the global routes, and routed rows use
extracted wires. Overflow is the router's count of tracks over the cut capacity
(``clock_tree_route.rst`` explains the cuts). Area is the standard-cell area
without fill. Sign-off rows give its setup and hold slack over all modes and
corners, with its own extraction. The ``ci-*`` runs were made in a second build
folder while a sign-off run read the first. A row marked 8.000 ns times the
layout against the 125 MHz grade's constraints. From ``rebuild125-1`` on the
layout is built to 8.000 ns and every row is at 8.000 ns unless it names the
114 MHz grade (``-se114``); earlier rows are at 8.771 ns.

==================================  ==========  ==========  =========  ========  ===========  =====  ==========
Run                                 Stage       WNS (ns)    TNS (ns)   Hold      Overflow     DRC    Area (mm2)
==================================  ==========  ==========  =========  ========  ===========  =====  ==========
``pair-trial``                      route       0.00        0.00       n/a       0            0      n/a
``place-1`` (5.08 x 1.27 mm)        place       -0.793      -21.98     n/a       n/a          n/a    2.65
``place-2`` (bank flops fenced)     place       -9.168      -3534      n/a       n/a          n/a    2.65
``place-3`` (bank gates fenced)     place       -2.383      -263.3     n/a       n/a          n/a    2.68
``place-4`` (setup repair)          place       -0.171      -4.54      n/a       n/a          n/a    2.68
``place-5`` (356 um channels)       place       -0.585      -6.78      n/a       n/a          n/a    2.68
``place-6`` (read flops at pins)    place       +0.377      0.00       n/a       n/a          n/a    2.68
``place-7`` (Metal2 to Metal5)      place       -0.065      -0.07      -0.148    n/a          n/a    2.68
``cts-1`` (160 um buffer distance)  cts         stopped     n/a        n/a       n/a          n/a    n/a
``cts-2``                           cts         +0.210      0.00       +0.100    n/a          n/a    2.83
``groute-1`` (fences kept)          groute      failed      n/a        n/a       GRT-0116     n/a    2.83
``place-8`` (fences lifted)         place       +0.377      0.00       -0.145    n/a          n/a    2.68
``cts-3``                           cts         +0.551      0.00       +0.100    n/a          n/a    2.78
``groute-2`` (cuts 0.65 to 0.15)    groute      +0.582      0.00       +0.100    4,110        n/a    2.83
``groute-3`` (cuts 0.3 to 0.1)      groute      +0.550      0.00       +0.100    159          n/a    2.83
``route-1``                         route       +0.191      0.00       +0.028    159          0      2.83
``signoff-1`` (``route-1``)         sign-off    -0.137      -0.14      +0.051    n/a          0      2.83
``ci-2`` (synchroniser pairs)       route       +0.206      0.00       +0.047    179          0      2.83
``groute-4`` (cuts 0.2 to 0.05)     route       +0.361      0.00       +0.064    75           0      2.83
``groute-5`` (cuts 0.1 to 0)        route       +0.353      0.00       +0.054    12           0      2.83
``groute-6`` (cuts 0.05 to 0)       route       +0.324      0.00       +0.060    11           0      2.83
``groute-7`` (no cuts)              route       +0.272      0.00       +0.059    0            0      2.83
``ci-8`` (one tie a pin)            route       +0.306      0.00       +0.049    0            0      2.92
``ci-8`` partial sign-off           sign-off    -0.388      n/a        +0.053    n/a          n/a    2.92
``ci-9`` (capture registers fixed)  route       +0.121      0.00       +0.060    0            0      2.92
``ci-9`` partial sign-off           sign-off    +0.163      0.00       +0.072    n/a          n/a    2.92
``route-2`` (on tracks alone)       route       +0.197      0.00       +0.040    0            0      2.92
``eco-1`` (repair on routes)        eco         +0.197      0.00       +0.053    0            0      2.92
``signoff-2`` (``eco-1``)           sign-off    +0.067      0.00       +0.074    n/a          0      2.92
``ci-12`` (stitch after fixing)     eco         +0.335      0.00       +0.069    0            0      2.92
``ci-12`` partial sign-off          sign-off    +0.045      0.00       +0.080    n/a          n/a    2.92
``ci-13`` (limits in eco only)      eco         +0.335      0.00       +0.069    0            0      2.92
``ci-14`` (flow limits)             route       -0.754      -2.41      +0.064    0            0      2.93
``ci-14`` repaired                  eco         +0.253      0.00       +0.064    0            0      2.93
``signoff-3`` (``ci-14``, stopped)  sign-off    -0.679      -16.23     n/a       n/a          n/a    2.93
``route-3`` (scripts of ``ci-12``)  eco         +0.335      0.00       +0.069    0            0      2.92
``eco-2`` (drivers near limits)     eco         +0.335      0.00       +0.069    0            0      2.92
``eco-2`` partial sign-off          sign-off    +0.045      0.00       +0.080    n/a          n/a    2.92
``ci-15`` (fresh clone)             eco         +0.335      0.00       +0.069    0            0      2.92
``signoff-4`` (``eco-2``)           sign-off    +0.045      0.00       +0.080    n/a          0      2.92
``grid-base`` (unchanged grid)      route       -0.754      -2.41      +0.064    0            0      n/a
``grid-wide`` (2.0 um Metal5)       route       -0.626      -1.35      +0.049    0            8,860  n/a
``grid-narrow`` (1.2 um Metal5)     route       -0.394      -0.84      +0.041    0            0      n/a
``grid-between`` (off the rails)     route       -0.611      -2.82      +0.068    0            0      n/a
``ci-16`` (fresh clone)             eco         +0.335      0.00       +0.069    0            0      2.92
``eco-3`` (Metal5 straps)           eco         +0.462      0.00       +0.090    0            0      2.91
``signoff-5`` (``eco-3``)           sign-off    +0.372      0.00       +0.092    n/a          0      2.91
``ci-17`` (fresh clone)             eco         +0.462      0.00       +0.090    0            0      2.91
``eco-4`` (crossing resets)         eco         +0.224      0.00       +0.051    0            0      2.94
``signoff-6`` (``eco-4``)           sign-off    -0.122      -0.22      n/a       n/a          0      n/a
``wires-1`` (sign-off extraction)   wires       +0.128      0.00       +0.055    0            0      2.90
``signoff-7`` (``wires-1``)         sign-off    +0.128      0.00       +0.055    n/a          0      2.90
``ci-18`` (fresh clone)             wires       +0.128      0.00       +0.055    0            0      2.90
``outline-1`` (19.2 um buckets)     place       +0.380      0.00       n/a       n/a          n/a    n/a
``outline-2`` (frozen outline)      wires       +0.098      0.00       +0.005    0            0      n/a
``outline-3`` (no dangling cells)   wires       +0.099      0.00       -0.016    0            0      n/a
``outline-4`` (56.0%, hold repair)  wires       +0.063      0.00       +0.066    0            0      2.83
``signoff-8`` (``outline-4``)       sign-off    +0.063      0.00       +0.066    n/a          30     2.83
``outline-5`` (clean, two passes)   wires       +0.015      0.00       +0.074    0            0      2.88
``signoff-9`` (``outline-5``)       sign-off    +0.015      0.00       +0.074    n/a          0      2.88
``release-1.0`` (``outline-5``)     sign-off    +0.015      0.00       +0.074    n/a          0      2.88
``wires-2`` (enable hold repair)    wires       +0.124      0.00       +0.082    0            0      2.88
``signoff-10`` (``wires-2``)        sign-off    +0.125      0.00       +0.082    n/a          0      2.88
``outline-6`` (clean, 8d206a3)      wires       +0.124      0.00       +0.082    0            0      2.88
``release-1.1`` (``outline-6``)     sign-off    +0.125      0.00       +0.082    n/a          0      2.88
``grade125-timing-1`` (8.000 ns)    sign-off    -0.622      -37.62     +0.082    n/a          n/a    2.88
``signoff-11`` (clean, a8b4e8e)     sign-off    +0.125      0.00       +0.082    n/a          0      2.88
``rebuild125-1`` (8.000 ns)         wires       -0.009      -0.04      +0.082    0            0      n/a
``split125-1`` (macro clocks)       wires       +0.048      0.00       +0.085    0            0      2.86
``split125-se125`` (8.000 ns)       sign-off    +0.048      0.00       +0.085    n/a          n/a    2.86
``split125-se114``                  sign-off    +0.795      0.00       +0.085    n/a          n/a    2.86
``stitch125-1`` (stitch RTL)        wires       -0.085      -1.30      +0.001    0            0      n/a
``high125-1`` (high effort)         wires       -0.047      -0.11      +0.050    0            0      n/a
``merged-1`` (queue RTL)            wires       -0.082      -1.77      +0.088    0            0      n/a
``merged-2`` (read clock climbs)    wires       +0.079      0.00       +0.084    0            0      n/a
``cand-1`` (slot, peak RTL)         wires       +0.113      0.00       +0.085    0            0      n/a
``cand1-se125`` (8.000 ns)          sign-off    +0.113      0.00       +0.085    n/a          n/a    n/a
``cand-2`` (fanout kept)            wires       +0.061      0.00       +0.080    0            0      n/a
``cand2-se125`` (8.000 ns)          sign-off    +0.061      0.00       +0.080    n/a          n/a    n/a
``cand2-se114``                     sign-off    +0.808      0.00       +0.080    n/a          n/a    n/a
``cand2-tll114`` (20 checks)        sign-off    +0.808      0.00       +0.080    n/a          n/a    2.87
``signoff-12`` (``cand-2``, whole)   sign-off    +0.061      0.00       +0.080    n/a          0      2.87
``rec114`` (25 checks)              sign-off    +0.808      0.00       +0.080    n/a          n/a    2.87
``release-2.0-125`` (``cand-2``)    sign-off    +0.061      0.00       +0.080    n/a          0      2.87
``release-2.0-114`` (``cand-2``)    sign-off    +0.808      0.00       +0.080    n/a          0      2.87
``release-2.1-125`` (``cand-2``)    sign-off    +0.061      0.00       +0.080    n/a          0      2.87
``release-2.1-114`` (``cand-2``)    sign-off    +0.808      0.00       +0.080    n/a          0      2.87
==================================  ==========  ==========  =========  ========  ===========  =====  ==========

Records:

- ``frozen_outline.rst``: the layout in the outline of RTL freeze, the cells
  taken back, region densities and the congestion map.
- ``signoff_8.rst``: the first sign-off in the frozen outline, its port buffer
  and NW.b1 failures.
- ``signoff_9.rst``: the whole sign-off from a clean checkout in the frozen
  outline, which passes, and the two rebuilds that failed before it.
- ``release_1_0.rst``: the release run of commit 5e47026.
- ``signoff_10.rst``: the scan enable's hold miss that the shift models showed,
  its repair in the wires stage, and the whole sign-off run of that layout.
- ``drc_extra.rst``: the kit's extra DRC rules, their run times and result.
- ``release_1_1.rst``: release 1.1 of commit 8d206a3 from a clean checkout.
- ``paths_power.rst``: the worst paths, hold cells, clock trees and power of
  release 1.1, with what limits each class of path.
- ``pair_trial.rst``: upright banks, pin access and grid hookup.
- ``first_placement.rst``: the full design through placement, region densities.
- ``floorplan_channels.rst``: upright peak-list macros, wider pair channels, read
  registers at their pins, region densities against the 60% limit.
- ``clock_tree_route.rst``: clock trees, the failed global route under the
  channel fences, and the first detailed route.
- ``signoff_1.rst``: the first whole sign-off run and its failing items.
- ``route_closure.rst``: scan pairs, zero overflow, tie nets and capture
  registers after the first sign-off, and the landing checks.
- ``signoff_2.rst``: the second whole sign-off run, with only ``electrical``
  failing, and the stitch order and flow limits that followed.
- ``signoff_3.rst``: the flow limits, withdrawn after they broke setup.
- ``eco_near_limits.rst``: the ECO on drivers near a slew or load limit,
  which cleared the last pin over its limit.
- ``signoff_4.rst``: the fourth whole sign-off run, which passed.
- ``metal5_grid.rst``: Metal5 straps over the rows, their joints to the rails,
  and what they cost in routing.
- ``feed_points.rst``: the static drop with the chip's strap crossings as the
  sources.
- ``handoff_views.rst``: the hand-off views and their check.
- ``signoff_5.rst``: the fifth whole sign-off run, with the Metal5 straps
  adopted, which passed.
- ``second_review.rst``: the crossing resets, the commit and the peak-list
  head from the second review, and the reset-domain check.
- ``signoff_6.rst``: the sixth whole sign-off run, which failed setup and slew
  on long nets that the router's extraction read as faster, and the ``wires``
  stage that repairs on sign-off's extraction.
- ``signoff_7.rst``: the seventh whole sign-off run, which passed.
- ``drain_mutant_dangling.rst``: the surviving ``drain[3]`` mutant, proved
  not equivalent, and the cells that drove nothing after synthesis.
- ``late_sync.rst``: the testbench build with synchronisers that resolve
  late, and the interface bounds that it widened.
- ``baseline_125.rst``: the release 1.1 layout timed at the 125 MHz grade's
  8.000 ns, by class and capture unit, with what each class needs.
- ``bench_grades.rst``: the testbench with drifting clocks, bounded phase
  searches and windows from the periods, run at 8.771, 8.333 and 8.000 ns.
- ``closure_125.rst``: the layout built to 8.000 ns, the macro clocks split
  between read and write, the RTL fixes of each class and the sign-off runs
  of the result under both grades.
- ``signoff_11.rst``: the whole sign-off run with the kit's extra DRC rules
  on a clean checkout whose constraints take the period from the grade.
- ``release_2_0.rst``: release 2.0 of commit 242dbb3 from a clean checkout,
  the release runs of both grades.
- ``release_2_1.rst``: release 2.1 of commit bc803ed, the peak-list head of
  16 words at every ``SLOTS`` on the same layout, the routed netlist's
  equivalence to the mended RTL and the release runs of both grades under
  the 2% IR limit.

The layout in ``build/flow`` is ``wires-1``: the flow rebuilt from synthesis on
commit 9aa2eee, with the ``wires`` stage after the ECO. Its whole sign-off run
``signoff-7`` gave SIGNOFF PASS. From ``wires-1`` on, the routed rows give the
timing of sign-off's extraction and timer; the earlier rows give the router's
own. Run ``ci-18`` is ``make ci`` from a fresh clone of 96c5b15, which passed in 22
minutes with the same figures as ``wires-1``.
