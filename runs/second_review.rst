Second review: crossing resets, commit and the peak-list head
=============================================================

Four cases from a second review of the plan (R13 to R16 in
``doc/design_review.rst``) were each given a test or a check and run on the
design of commit 67a9399 before anything was changed.

Crossing resets (R13)
---------------------

Either reset cleared both halves of every crossing through a reset
synchroniser that asserts at once, so a link reset cleared the core's FIFO
pointer, toggles and ``output_gate`` flag at any point of ``core_clk``. Neither
simulation nor timing shows this, so ``scripts/check_reset_domains.py`` traces
every register's clear pin back through logic and fails where the other domain
drives it. On the synthesized netlist of the earlier RTL it failed::

    reset domains: 26820 registers, 26820 asynchronous pins traced
    reset domains: 28 pins from port core_rst_n
    reset domains: 29 pins from port link_rst_n
    reset domains: 28 pins from register u_core_reset.held$_DFF_PN0_ core_clk
    reset domains: 29 pins from register u_link_reset.held$_DFF_PN0_ link_clk
    reset domains: FAIL, 114 asynchronous pins reached from another domain

The pins from the ports come through the test-mode bypass of the same reset
synchronisers. The fix is ``crossing_reset``: each domain sees the other's up
flag through a synchroniser and clears its crossing halves synchronously, and
the half of the domain in reset waits for the echo before it clears. The same
check now passes on the synthesized and the routed netlist (27,124
registers), sign-off's ``crossings`` passes with the up flags listed as
synchronisers, and ``make reset-domains`` also runs the check once on a small
netlist that takes a reset across domains, where it must fail.

The new bench runs then found two faults at the ports. ``link_in_ready`` stayed
high for up to four link edges after ``link_rst_n`` fell, because the parser's
ready followed only the crossing, which stops once the core has seen the reset
(5 resets in ``+test=resets``, 48 in ``+test=reset_sweep``). A flop released
with the parser now holds it low. A link reset with the output stalled lost 17
words uncounted where the interface allowed 16. The 17th is the word held on
``link_out``, which a link reset clears, so the interface now bounds the loss at
17 and the bench checks that.

Peak-list head, commit and outstanding requests (R14 to R16)
------------------------------------------------------------

``+test=peaks`` now drives bursts at the head's stated bound of ``2n + 14``
words in ``n`` cycles (no drop), one word over it (one drop, at the position
the model gives), 320 cycles at two words a cycle (no drop) and a long burst at
two words a cycle, which is held for 512 cycles (1,024 words) before the first
drop. ``+test=commit`` places markers at every cycle from before to after a
commit in flight and compares each extraction with sixteen copies of the model,
one for each mix of old and new ``D``, ``G``, ``p`` and ``T``: markers up to
21.8 ns after the commit's data word took the old set and from 26.4 ns the new
set, never a mix. ``+test=resets`` resets the core at 24 offsets after a read
and a write are launched: each gets exactly one response, status 5 up to
29.2 ns after launch and the served answer from 33.8 ns.

========================================  =============  =============
Figure                                    67a9399        c3eead9
========================================  =============  =============
Synthesized cells                         113,850        114,478
Registers                                 26,820         27,124
Asynchronous pins driven across domains   114            0
Bench runs                                11             12
Sign-off bench time                       40 s           77 s
Mutants caught, all / control             29/30, 19/20   28/30, 19/20
========================================  =============  =============

The mutant check has three survivors, all within its bars. Two are the
earlier ones (``bank_update`` idle flag with ``add_valid`` stuck in
``!add_valid``, and ``spectrum_control`` ``drain[3]`` stuck at 1). The new one
is ``reset_sync`` with its first stage never reset in the link domain, which
releases the link domain one edge early. The ports show that only as
``link_in_ready`` rising one link edge sooner, which the interface bounds from
above (12 edges), and a bench check on the synchroniser's own output cannot
build on the flat netlists that the mutant and gate-level checks simulate.
