Drain mutant and cells that drive nothing
=========================================

Two findings on commit 45c8341 were followed up: the ``drain[3]`` mutant
that survives sign-off's mutant check, and one gate in each of banks 1 to 7
whose output drives nothing after synthesis. The RTL was not changed.

The drain mutant is not equivalent
----------------------------------

Sign-off lists the survivor as mutant 97, ``drain[3]`` stuck at 1 on pin B of
the multiplexer for ``drain <= drain - 4'd1``. After elaboration that
multiplexer is ``drained ? drain : drain - 1``, so pin B is the held value
and not the decrement. The mutant reloads 8 whenever the count reaches zero
without an end point, and ``drain`` runs 8 down to 0 and round again.
``tests/cases/spectrum_control_drain_hold.patch`` writes this in the RTL.

``make mutant-proofs`` applies the patch to a copy of ``spectrum_control``,
synthesizes the copy and proves it against the unchanged RTL at the module's
outputs from reset, with the registers free (``tools/mutant_equivalence.sh``).
The checker finds a difference::

    mutant equivalence: verdict: NOT-EQUIVALENT (exit 1)
    mutant equivalence: FAIL, the mutant differs at sweep_start in frame 36, trace in .../drain_hold/difference.vcd

The same target proves ``tests/cases/spectrum_control_kind_compare.patch``
equal. That mutant tests ``kind[1]`` alone, which holds only because ``kind``
never reaches 3 from reset::

    mutant equivalence: verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming the run starts from a reset, 1 ticks of clk: rst_n=0; ...
    mutant equivalence: PASS, the mutant equals the RTL at the outputs of spectrum_control from reset (1 s)

The difference was reproduced in the simulator on the module, with the RTL and
the patched copy side by side. The settings ask for a spectrum of one
extraction (``spectrum`` = 1, ``extractions`` = 0), ``clearing`` and
``readout_done`` stay low, and ``banks_idle`` stays low until cycle 20. A
cycle is a rising edge, counted from the first edge in reset, and each row
gives the inputs and registers as that edge sees them.

=====  =====================  =====================  ================  ============================
Cycle  Input                  Both                   ``drain`` RTL,    ``sweep_start`` RTL, mutant
                                                     mutant
=====  =====================  =====================  ================  ============================
2      ``rst_n`` rises                               0, 0              0, 0
3      marker                                        0, 8              0, 0
5      marker                 accumulation starts    0, 6              0, 0
6                             end point              0, 5              0, 0
7                             ``ending`` set         12, 12            0, 0
19                                                   0, 0              0, 0
20     ``banks_idle`` rises                          0, 8              0, 0
22                                                   0, 6              1, 0
29                                                   0, 8              0, 1
=====  =====================  =====================  ================  ============================

The RTL starts the sweep two cycles after ``banks_idle`` rises, and the mutant
waits for its count to pass zero again, seven cycles later. The two differ
only when the banks are still busy as the 12-cycle drain ends, and then by up
to eight cycles. ``+test=banks`` reaches that case: its sweep waited 11
cycles for the banks once drained, and with the mutant it started 62 ns
(seven core cycles) later. The bench passes on both, because no check looks
at when the readout starts. A test that kills the mutant needs the cycle of
``sweep_start``, or of the first spectrum word, after the banks go idle in
such a case.

Cells that drive nothing
------------------------

``scripts/check_dangling.py`` reads the synthesized netlist and the slow
Liberty files and lists every cell none of whose outputs reaches a cell input
or an output port. On the netlist of 45c8341 it failed::

    dangling: 160 x sg13g2_dfrbpq_1 u_event_path.channel_event[*][*]$_DFF_PP0_
    dangling: 6 x sg13g2_and2_1 u_event_path.u_bank[*].u_update._716337613537_
    dangling: 1 x sg13g2_nor2b_1 u_event_path.u_bank[*].u_update._716337613537_
    dangling: FAIL, 167 cells drive nothing

The gate is ``add_valid && add_sweep``, the ``sweep_valid`` output of
``bank_update``. The readout reads ``sweep_valid[0]`` alone, and banks 1 to 7
feed only an assertion. The 160 registers are the ``stamp`` fields of the
four channel copies of the slot events. ``bank_queue`` reads the stamp only in
its age assertion, so behind these registers the whole stamp chain from the
capture counter stayed, 315 registers in all.

Both come from the synthesis script, not the RTL. It kept ``bank_queue`` and
``bank_update`` in place, which holds every port of the text in every
instance, read or not. The modules are now kept by name alone, which still
gives their cells the path of their bank for the floorplan, and ports that an
instance leaves unread go with their logic. The check then passes::

    dangling: 113727 cells, 103 output port bits
    dangling: PASS, every cell output reaches a load or a port

=============================  ===============  ===============
Synthesized netlist            45c8341          be4ac24
=============================  ===============  ===============
Cells                          114,426          113,727
Registers                      27,124           26,809
Cell area                      4.576 mm2        4.571 mm2
Worst slack, ideal clocks      -2.145 ns        -1.963 ns
Slack by the layout estimate   +0.15 ns         +0.15 ns
Cells that drive nothing       167              0
=============================  ===============  ===============

The new netlist is proved equal to the RTL (``make equivalence``, 23 s), its
reset-domain check passes on 26,809 registers, and its reset-state simulation
passes. ``make dangling`` runs the check on the synthesized netlist and once
on ``tests/cases/dangling_cell.v``, where it must fail, and ``make ci`` runs
it with the mutant proofs.

Not checked
-----------

The layout flow and sign-off were not run on the new netlist, so the
placement, timing and sign-off's ``gatesim``, ``rtl`` and ``structure``
checks are open until the next full run. The cells inside the kept modules
are now built with constants from outside, and their counts per bank moved by
up to 250 cells. The check reads synthesized netlists only, not the routed
one, where fill and tie cells would need their own rules.
