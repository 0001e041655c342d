Sign-off 11: the whole run on a clean checkout, both grades' constraints
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran as a whole on a clean checkout of
commit a8b4e8e with an empty build folder. That commit takes the core period
of the functional constraints from the grade's configuration and adds the
125 MHz configuration. It changes nothing that the layout is built from, and
the build shows it:

- ``make gds`` rebuilt synthesis to GDS in 17 minutes 38 seconds. The
  synthesized netlist and the final DEF are byte-identical to those of release
  1.1's clean-checkout build, and ``scripts/same_layout.py`` finds the GDS
  identical in all 23,190,658 records once the write dates of its 426 library
  and structure headers are left out.
- Read back through ``write_sdc``, the new ``func.sdc`` at 8.771 ns and
  ``shift.sdc`` give exactly the constraints of release 1.1.

The run took 189 minutes 49 seconds: the sign-off run at eight jobs, then the
project's checks, the views and the test chip top. No other sign-off run of the
whole design ran beside it. It is the first whole run with the kit's extra DRC
rules inside it, and the first renewal of ``runs/signoff.csv`` since
``signoff-9``.

::

    PASS  drc          3 of 3 items passed, 10880 s
            note: density was not checked
    PASS  slack        39 of 39 items passed, 2818 s
    PASS  mutants      2 of 2 items passed, 4787 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS event_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================================
Figure                                 ``signoff-11``
=====================================  ==========================================
Setup, slow corner, functional         +0.125 ns (+0.124549)
Hold, fast corner                      +0.082 ns (+0.081665)
Shift setup, slow corner               +24.748 ns
Static IR drop                         0.13% (1.50 mV)
Power, sign-off workload               159.8 mW (macros 6.2 mW, typical-only
                                       model, an estimate)
Cells                                  113,717 synthesized, 148,649 placed
Cell area                              2,877,798 um2
DRC (main and extra rules), LVS        0 markers, clean
Coverage                               99.82% lines, 99.15% branches
Mutants                                30 of 30, 20 of 20
DRC with the extra rules               ended 10,880 s into the run
=====================================  ==========================================

After the sign-off run, ``make signoff`` ran the project's checks and all
passed: equivalence of the synthesized and routed netlists with the RTL, scan
shift of all 34 chains, the reset state at RTL and on the synthesized netlist,
the reset domains in both netlists, the views (with the 125 MHz constraints
view, held to 8.0 ns) and the test chip top, whose scan enable has +0.210 ns
of hold at the fast corner and +0.649 ns at the slow one.

The renewed ``runs/signoff.csv`` moves from ``signoff-9``'s figures to these:
setup +0.0146 to +0.1245 ns, hold +0.0745 to +0.0817 ns, cell area
2,876,580 to 2,877,800 um2 and power 159.74 to 159.76 mW, as release 1.1's
scan-enable hold repair left them.

Not run: the kit's density rules (the block has no metal or active fill; the
chip adds it). The 125 MHz configuration was not run as a whole; its timing
group alone is ``grade125-timing-1`` (``baseline_125.rst``).
