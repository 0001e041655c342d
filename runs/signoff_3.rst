Flow limits under the library's
===============================

Run ``signoff-3`` was a whole sign-off run on the layout of ``ci-14``, which
differs from ``ci-12`` only in its repair: every repair stage held each output
under 240 fF and each slew under 2.0 ns, a fifth under the library's limits,
in place of the margins of ``repair_design``. The run was stopped after 18
minutes, once ``slack`` had failed, because the variant was then withdrawn. Up
to that point every other check had passed, ``electrical`` among them::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        38 of 39 items passed, 624 s
            fail setup/func/slow_1p08V_125C: -0.67942 ns (at least 0),
              u_event_path.u_slot[1].u_event_slot.area_2[1]$_DFF_P_/Q to
              u_event_path.channel_event[0][45]$_DFF_PP0_/D; 73 of 54325 endpoints
              miss, by 16.23 ns in all

The failing paths are the slot outputs broadcast to the channel registers. The
repair met the 240 fF limit with chains of ``sg13g2_inv_1`` each driving 190 to
245 fF, with slews of 1.3 to 1.7 ns and 1.5 to 2.0 ns a stage::

    rebuffer29162/Y (sg13g2_inv_1)   239.8 fF   slew 1.333   delay 1.534
    rebuffer29161/Y (sg13g2_inv_1)   244.7 fF   slew 1.656   delay 1.986

The flow read these paths at +0.253 ns after its routed repair, so its reading
of long nets driven by small cells is far from sign-off's here.

=========================  ====================  ====================
Partial result             ``ci-12``             ``ci-14``
=========================  ====================  ====================
Setup slack                +0.045 ns             -0.679 ns (73 ends)
Hold slack                 +0.080 ns             n/a
Electrical items failing   2 (one pin, 317 fF)   0
=========================  ====================  ====================

The flow keeps the repair of ``ci-12``, whose one open item is a capacitance
pin 17 fF over its limit, rather than 73 setup ends. ``build/flow`` was rebuilt
with those scripts, and its flow timing equals that of ``ci-12`` to the
picosecond. A limit on load alone, or on flop outputs alone, was not tried.
