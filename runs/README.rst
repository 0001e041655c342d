Runs
====

Each row is one run of the flow on the full design at ``SLOTS = 8``, or the
one-pair trial. Timing is setup at the slow corner with OCV and uncertainty,
from placement estimates, before the clock tree. Area is the standard-cell area
of the placed design.

=================================  ==========  ==========  =========  ======  ========  =====  ============
Run                                Stage       WNS (ns)    TNS (ns)   Hold    Overflow  DRC    Area (mm2)
=================================  ==========  ==========  =========  ======  ========  =====  ============
``pair-trial``                     route       0.00        0.00       n/a     0         0      n/a
``place-1`` (5.08 x 1.27 mm)       place       -0.793      -21.98     n/a     n/a       n/a    2.65
``place-2`` (bank flops fenced)    place       -9.168      -3534      n/a     n/a       n/a    2.65
``place-3`` (bank gates fenced)    place       -2.383      -263.3     n/a     n/a       n/a    2.68
``place-4`` (setup repair)         place       -0.171      -4.54      n/a     n/a       n/a    2.68
=================================  ==========  ==========  =========  ======  ========  =====  ============

Records:

- ``pair_trial.rst``: upright banks, pin access and grid hookup.
- ``first_placement.rst``: the full design through placement, region densities.
