Sixth whole sign-off, and the routed timing as sign-off reads it
=================================================================

Run ``signoff-6`` judged commit c3eead9 (the crossing resets, the commit and
the two-word peak-list head, ``second_review.rst``), rebuilt from synthesis by
``make signoff``. It failed three checks in 34 minutes on 8 cores::

    FAIL  electrical   17 of 19 items passed, 665 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _423323918059_/A 2.621 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed, 693 s
            fail setup/func/slow_1p08V_125C: -0.12166 ns (at least 0), u_event_path.u_slot[4].u_event_slot.area_2[12]$_DFF_P_/Q to u_event_path.channel_event[1][173]$_DFF_PP0_/D; 2 of 54936 endpoints miss, by 0.2242 ns in all
    FAIL  record       16 of 18 items passed, 0 s

The flow's own timing after the ECO had read +0.224 ns of setup, and its check
had found no pin near a limit. Every other check passed, DRC, LVS, IR drop and
the mutants included; ``record`` failed only because the figures moved.

Diagnosis
---------

The failing path is the slot broadcast into the pair channels: four small
inverters left by timing repair carry area bit 12 of slot 4 about 1.4 mm west,
with slews of 0.9 to 1.6 ns. Sign-off's extraction and the router's own
extraction agree on the capacitance of these nets but not on their
resistance, and sign-off times the slow corner with 1.12 times the
capacitance:

=================================  ==============  ==============
Net ``net48135`` (720 um)          router's        sign-off's
=================================  ==============  ==============
Resistance                         658 ohm         1,603 ohm
Capacitance                        0.220 pF        0.225 pF
=================================  ==============  ==============

With sign-off's extraction rules, cut resistances and the 1.12 scale,
OpenROAD's timer reproduced the run exactly (-0.122 ns, TNS -0.224 ns, the same
three slews of 2.62 ns), and the router's timer read the same SPEF within a few
picoseconds. The earlier layouts passed only because their margins covered
the difference.

Fix
---

A ``wires`` stage after the ECO extracts the layout as sign-off does
(``flow/extract.tcl``), scales the capacitance by 1.12 and 0.88
(``scripts/scale_spef.py``), times it at each corner as sign-off does
(``flow/wires_timing.tcl``), repairs slew, load and setup in the router on
that SPEF with 10% of each limit and 0.1 ns of setup kept in hand
(``flow/wires.tcl``), and times the result again. The landing checks read the
new stage. The flow also reads the platform's cell Liberty now, the revision
that sign-off reads, in place of the kit's later one. Run ``wires-1`` is the
flow rebuilt from synthesis with both changes:

==================================  ==========================  ==========================
Figure, sign-off's extraction       after the ECO (``5_3``)     after ``wires`` (``5_4``)
==================================  ==========================  ==========================
Setup, slow                         -0.254 ns, 10 ends          +0.128 ns
Hold, fast                          n/a                         +0.055 ns
Pins over 95% of a limit, slow      1, none over the limit      0
Cells changed, nets routed again    n/a                         24, 56
==================================  ==========================  ==========================

The stage takes about 7 minutes, two thirds of it in the two extractions.
