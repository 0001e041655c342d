ECO on drivers near their limits
================================

Run ``eco-2`` closed the last item of ``signoff-2`` (``signoff_2.rst``) by a
targeted ECO on the routed database. The partial run on ``ci-12`` had found one
slot register's output over its load limit, which the flow read 13 fF under
it::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_event_path.u_slot[0].u_event_slot.area_2[11]$_DFF_P_/Q 317.3 fF (at most 300)

Sign-off extracts the slow corner with 1.12 times the capacitance of the flow's
rules. Holding every repair a fifth under the limits cleared this pin but broke
setup on the slot broadcast nets (``signoff_3.rst``), so the flow's repair
margins stay as they were and only the few drivers near a limit are changed.

ECO
---

The routed repair stage (``flow/eco.tcl``) now ends with a scripted ECO on its
own extraction, and ``make`` runs it with the stage:

#. Read the slew and load of every pin against its limit, at both corners.
#. Take the driver of every pin whose slew or load, times 1.12, passes 95% of
   its limit. That is a pin within about 12% of a limit on the flow's rules.
#. Upsize each driver to the next size of the same cell, which keeps its
   function and scan pins. Where the library has no larger size, a
   ``sg13g2_buf_4`` is inserted beside the driver, so the small cell drives a
   short stub and the buffer drives the long wire.
#. Lock every other cell, legalise the new and resized cells, and unlock.
#. Destroy the wires of every net on a changed cell, route them again
   incrementally, globally and in detail, and place the fill again.
#. Extract again, print each touched pin before and after, and count the
   drivers still near a limit.

The routed-design check (``scripts/check_flow.py``) fails when the stage leaves
a driver near a limit, or when the log has no count. It was seen to fail on a
copy of the log with the count set to 1 and on one with the line removed::

    FAIL  1 drivers near a slew or load limit
    FAIL  no line 'eco: N drivers near a slew or load limit left' in the log

Results
-------

The layout of ``route-3`` had two such drivers. The stage log of ``eco-2``::

    eco: 2 drivers near a slew or load limit
    eco: 2 cells changed, 8 nets to route again
    eco: 0 drivers near a slew or load limit left

==============================================================  ==================  ===========================  =============================
Pin                                                             Change              Before                       After
==============================================================  ==================  ===========================  =============================
``u_event_path.u_slot[0].u_event_slot.area_2[11]$_DFF_P_/Q``    ``sdfrbpq_1`` to    288.5 of 300 fF, 1.800 ns    315.7 of 600 fF, 1.010 ns
                                                                ``sdfrbpq_2``
``_996632139307_/Y`` (``sg13g2_a22oi_1``)                       buffered            172.4 of 300 fF, 2.213 ns    5.3 of 300 fF, 0.190 ns
``eco_buffer64920/X`` (``sg13g2_buf_4``)                        new                 n/a                          173.0 of 1,200 fF, 0.291 ns
==============================================================  ==================  ===========================  =============================

Slews are the worst on the driver's net, against a limit of 2.507 ns. The
rerouted register output is longer than before, which the larger cell covers.
The ``a22oi`` has no larger size, and its one load lies about 500 um away.

The incremental route of the eight nets took about two seconds, and the flow's
timing is unchanged to the picosecond at both corners:

======================================  ================  ================
Flow figure (ns)                        ``route-3``       ``eco-2``
======================================  ================  ================
``core_clk`` setup, slow                +0.335            +0.335
``core_clk`` hold, slow                 +0.155            +0.155
``core_clk`` hold, fast                 +0.069            +0.069
``link_clk`` setup, slow                +1.048            +1.048
``link_clk`` hold, fast                 +0.134            +0.134
Router markers                          0                 0
======================================  ================  ================

The partial sign-off run (``--only slack,electrical``, 9 minutes) passed every
slack and limit item in both modes and at all three corners. Its one failure
was the pending row of this pin, under which nothing failed any more, and the
row was removed:

=========================  ====================  ====================
Partial run                ``ci-12``             ``eco-2``
=========================  ====================  ====================
Setup slack                +0.045 ns             +0.045 ns
Hold slack                 +0.080 ns             +0.080 ns
Pins over a limit          1 (317.3 fF)          0
Worst load (slow)          317.3 of 300 fF       43.6 of 64 fF
Worst slew (slow)          n/a                   0.330 of 0.595 ns
=========================  ====================  ====================

The worst load and slew are now SRAM pins (``A_DOUT[41]`` and ``A_DIN[48]`` of
the second peak-list macro).

Landing checks
--------------

``make ci`` now runs sign-off's lock, design, bench, coverage and mutants
checks, the flow through detailed routing and this ECO, the floorplan check and
the early run on the placed DEF, the routed-design check, and the project's own
checks (``make checks``). Those prove the synthesized netlist and the netlist of
``5_3_eco`` equal to the RTL, shift every chain of the routed netlist, and
simulate the reset state. Run ``ci-15`` made all of it from a fresh clone with
an empty build folder, on 8 threads, in 17 minutes 19 seconds, while a whole
sign-off run used another 8 cores. Mutants took 5 minutes 37 seconds of that,
and the routed netlist's equivalence 4 minutes 31 seconds. The clone's ECO
touched the same two drivers, with the same figures::

    PASS  mutants      2 of 2 items passed, 337 s
    eco: 0 drivers near a slew or load limit left
    check: 0 failed
    equivalence: PASS, build/checks/route/5_3_eco.v equals the RTL (268 s)
    scan shift: PASS, 34 chains each delivered 96 bits after exactly their length
    reset state: PASS, no output unknown after reset

Not checked
-----------

The flow times functional mode only, so the ECO's effect on shift-mode hold was
seen only in the sign-off run. The ECO takes a port near a limit to the chip and
prints it, and none was found.
