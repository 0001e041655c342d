Testbench for both speed grades
===============================

The 125 MHz grade runs the same testbench as the 114 MHz grade, at a core
period of 8.000 ns. Run as it stood at release 1.1, eleven runs passed at
8.000 ns and ``+test=resets,reset_access`` hung until the watchdog at
5,000 us. Its phase search for "link released while the core is held in reset"
waited for a phase that never comes, because 8 ns and 10 ns edges repeat their
relation every 40 ns. The sweep "link reset alone at 16 phases of core_clk"
moved the core edges by 2.0 ns a trial at 8 ns, so it visited four phases and
still passed. The testbench was reworked (commits c869e71, d61b842, c146ef3,
015bc2b, 74e57c7) so that it holds at any core period from 7.5 to 8.8 ns.

Changes
-------

Clocks
   Rising edge k of each clock sits at ``phase + k T + A sin(2 pi k / K)``,
   rounded to 1 ps: A = 12 ns for ``core_clk`` and 5 ns for ``link_clk``, with
   K chosen so that the period stays within 0.5% (core) and 0.4% (link) of
   nominal. The mean period is exactly nominal; sign-off measured 8.771 and
   10.0 ns in the 114 MHz configuration and 8.0 and 10.0 ns in the 125 MHz one.
   In each half of the core's wander cycle the core edges slide 14 ns against
   the link edges, more than a core period, so every phase relation occurs in
   every run. Every edge is known from the closed form, and the edge
   arithmetic of the old bench (fixed 5.0 and 10.0 ns steps) is gone.

Phase searches
   Each search is bounded by one wander cycle of the core clock
   (ceil(K Tc / Tl) + 1 link edges, 1,509 at 8.000 ns) and fails with its own
   message when it runs out. ``clear_of_edges`` is bounded at 40 steps of
   0.13 ns. The worst wait found by stepping Tc from 7.5 to 8.8 ns in 1 ps
   steps outside the bench was 669 link edges.

Sweeps
   The phase sweeps space their trials from the two periods and print the
   spread they reach, failing below what they promise.

   =======================================  ========  ========  ========
   Sweep                                    8.771 ns  8.333 ns  8.000 ns
   =======================================  ========  ========  ========
   link reset alone (plain and late)        16/16     16/16     16/16
   link reset in a readout                  16/16     16/16     16/16
   core reset in a readout                  16/16     16/16     16/16
   core release with the link up (4 leads)  5 to 7    6         5 to 7
   =======================================  ========  ========  ========

Windows
   Every window the bench checks is computed from Tc and Tl by the formula in
   "Event processor interface", which now states each bound that way with its
   figures at both grades. The idle link cycle inside a spectrum packet is
   allowed before one of words 1 to K - 1, K = floor(Tl / (Tl - Tc)) + 1, nine
   at 8.771 ns and six at 8.000 ns. The bench takes K from the periods at the
   packet's first word, so at 8.000 ns, where Tl / (Tl - Tc) is exactly 5, the
   drift gives 5 or 6. K stays within the interface's nine only below
   8Tl/9 = 8.889 ns, which is why the range ends at 8.8 ns.

Gain change at a marker
   ``+test=settings`` changes the gain from 0x100 to 0x200 at the marker on
   word t with the low-gain delay at 31 in both extractions, and puts five
   full-scale codes between samples 16t+2 and 16t+30, so that low-gain samples
   of words t-2 and t-1 reach the output. All five peak words match the model
   with the new gain at every period, plain and late.

Other benches
   The reset-state and scan-shift benches take ``+period_ns`` as the main
   bench does, and the Makefile passes ``CORE_PERIOD_NS``. Scan shift stays at
   the tester's 40 ns in both grades.

Trial
   ``+phase_trial=1`` asks the search for a core edge 1.5 periods ahead and
   ``+phase_trial=2`` for bin 16 of 16; ``make bench-periods`` requires each
   to end with the search's own message::

      BENCH FAIL 60.2 ns core word 0: phase search trial: no time 1.0 ns after a link edge and 12.0 ns before a core edge within 1509 link edges
      BENCH FAIL 60.2 ns core word 0: phase search trial: no link reset released in phase bin 16 of 16 of core_clk within 1509 link edges

Runs
----

All on commit 9782b4e in the main build folder, except ``bench-final-1``,
which ran on commit 74e57c7 with the same testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Command
     - Result
   * - ``bench-periods-1``
     - ``make grades bench-periods``
     - 72 of 72 pass, both trials fail as required, 23.6 minutes (two bench
       builds at two jobs)
   * - ``bench-125-1``
     - ``signoff run signoff/event_processor_125.toml --only lock,design,bench``
     - lock, design and bench pass (16 of 16), 24.3 s of simulation
   * - ``bench-114-1``
     - ``signoff run signoff/event_processor.toml --only lock,design,bench``
     - lock, design and bench pass (16 of 16), 24.1 s of simulation
   * - ``bench-final-1``
     - ``signoff run signoff/event_processor.toml --only bench,coverage,mutants``
     - lines 99.82% (1116 of 1118), branches 99.15% (352 of 355), mutants 30
       of 30 and 20 of 20

Run times of ``bench-periods-1``, each the sum of the twelve runs:

=============  ======  ======
Core period    Plain   Late
=============  ======  ======
8.771 ns       60.0 s  69.5 s
8.333 ns       61.0 s  72.4 s
8.000 ns       64.8 s  71.8 s
=============  ======  ======

Release 1.1's bench took 58 s together in the same kind of build at 8.771 ns.

Not covered
-----------

- The wander is one fixed pair of sines, the same in every run and seed, not
  a random walk.
- The "core release with the link up" sweep promises only its four leads; its
  window of +-0.55 ns is wider than a sixteenth of the period.
- Sign-off's bench check runs the plain bench at its configuration's period.
  The late-synchroniser runs at the three periods come from
  ``make bench-periods`` alone.
- ``make scan-shift`` was not run on this testbench outside ``make ci``.
