Event processor specification
=============================

The event processor is the digitizer's dual-gain event path, built as one flat
hard block in IHP SG13G2. It takes 16 high-gain and 16 low-gain samples on
every cycle of the core clock (114 MHz, or 125 MHz in the second speed grade),
stitches them into one 16-bit stream, removes a baseline, finds the apexes and
measures each one, and then either lists the peaks or co-adds them into an
8,192-bin spectrum held in eight SRAM banks. The results leave on a 64-bit
stream on the 100 MHz link clock, which also carries the configuration requests
and their responses.

Everything that is seen at the ports and in the registers, including the
numeric rules, is given in "Event processor interface". This document describes
how the block is built, so that you can find your way in the RTL, the
constraints and the layout. Where the two documents seem to differ, the
interface document holds.

Data flow
---------

The sample word enters at the south edge and moves north. Each of the 16 lane
slices sits above its sample pins, in lane order from west to east. A
slice stitches its sample, corrects it with the extraction's baseline and
tests it for an apex against its neighbours. The baseline is computed once for
the whole word at the centre of the south band and broadcast back to the
lanes, while the samples wait in lane delay registers.

The compaction tree packs the apexes of one word into at most ``SLOTS`` event
slots, in lane order. Because two apexes are never adjacent, a pair of adjacent
lanes holds at most one apex, and with ``SLOTS`` = 8 no apex is ever dropped.
Each slot computes the area, the bin and the fraction of its event.

In spectrum mode the slot events are broadcast along the bank row. Each of the
eight bank queues takes the events of its bank, and each bank retires one
event per cycle through a read, add and write pipeline on its two-port SRAM.
In peak-list mode the events enter the head of the peak-list buffer, whose body
is two single-port SRAMs. The readout unit sweeps the spectrum out of the banks
and clears it, merges it with the peak words, and passes both through the
output gate into the output FIFO, which carries them into the link domain.

The link domain parses the configuration requests, passes each one across to
the register file in the core domain, queues the responses and merges them
with the data words into the output stream.

Units
-----

Each unit below is one module in one file under ``rtl/``. The shared types
and constants are in ``ep_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Module
     - Count
     - Clock
     - Function
   * - ``event_processor``
     - 1
     - both
     - Top level. Holds the reset synchronisers and joins the units and the
       crossings.
   * - ``sample_path``
     - 1
     - core
     - Joins the sample units, carries the marker, stamp and accumulation
       settings along, and numbers the extractions and their words after
       detection.
   * - ``adc_capture``
     - 1
     - core
     - Registers both sample words and the marker at the pins, flags the
       high-gain full-scale codes, stamps each word with its entry cycle and
       latches both groups of active settings at each marker.
   * - ``lg_delay``
     - 1
     - core
     - Delays the low-gain stream by ``D`` samples over the current and two
       previous words, through a five-level shifter for each group of four
       lanes.
   * - ``stitch_lane``
     - 16
     - core
     - Registers the delayed low-gain sample, then multiplies it by the
       gain, rounds, replaces the high-gain sample within two samples of a
       full-scale code and saturates to 16 bits.
   * - ``baseline``
     - 1
     - core
     - Sums each word in four lane groups and at the centre, keeps the last 64
       word sums and five running sums over 4, 8, 16, 32 and 64 words, takes
       the mean for the extraction's ``p`` and sends it and the threshold back
       to the lane groups.
   * - ``lane_correct``
     - 16
     - core
     - Holds the sample for the baseline, subtracts it, saturates and
       compares with the threshold.
   * - ``apex_detect``
     - 16
     - core
     - Waits one word for the next word's neighbours, tests for an apex and
       forms the seven-sample window, the interpolation terms and the
       fraction sign.
   * - ``event_path``
     - 1
     - core
     - Joins the event units, broadcasts the slot events into the four pair
       channels and collects the counter increments.
   * - ``spectrum_control``
     - 1
     - core
     - Decides for each word whether its apexes are peaks, spectrum events or
       ignored, tracks the accumulation and its end point, counts skipped
       extractions and starts the readout sweep.
   * - ``compact``
     - 1
     - core
     - Merges the apexes of one word into the slots in lane order, through
       pairs, quads and halves, and counts dropped apexes.
   * - ``event_slot``
     - ``SLOTS``
     - core
     - Computes the area, bin, bank and bank address, and the fraction and
       position through a pipelined restoring divider.
   * - ``bank_queue``
     - 8
     - core
     - Registers which slot events are for its bank, takes up to ``SLOTS``
       of them a cycle, in slot order, into 16 entries, and counts overflows.
   * - ``bank_update``
     - 8
     - core
     - Reads, adds with saturation and writes back one event a cycle, with
       forwarding of pending sums. Clears its bank after reset and serves the
       readout sweep.
   * - ``bank_sram``
     - 8
     - core
     - Wraps one two-port spectrum macro.
   * - ``peak_stage``
     - 1
     - core
     - Holds the peak-list buffer head, runs the body in the two macros and
       keeps a four-word queue ahead of the readout.
   * - ``peak_sram``
     - 2
     - core
     - Wraps one single-port peak-list macro and registers its read data.
   * - ``readout``
     - 1
     - core
     - Sweeps and clears the spectrum, keeps the per-spectrum counters, writes
       the status words and merges peak words between packets.
   * - ``output_gate``
     - 1
     - core
     - Discards and counts output words while the link side is in reset, and
       until the packet that was open then has ended.
   * - ``output_fifo``
     - 1
     - both
     - Carries output words from the core to the link in 16 entries, with
       Gray-coded pointers.
   * - ``register_file``
     - 1
     - core
     - Holds the written and the active settings, the cumulative counters and
       the commit, and answers one request in the cycle that it arrives.
   * - ``request_crossing``
     - 1
     - both
     - Holds a request and toggles it across to the core, then holds the
       answer and toggles it back.
   * - ``config_parser``
     - 1
     - link
     - Takes request words from ``link_in``, launches each request and builds
       its response word.
   * - ``response_queue``
     - 1
     - link
     - Holds up to four response words.
   * - ``output_arbiter``
     - 1
     - link
     - Drives ``link_out``, sends a response only between packets and closes
       a packet cut short by a core reset.
   * - ``reset_sync``
     - 2
     - both
     - Asserts asynchronously, releases after two edges, and passes the pin
       through in test mode.
   * - ``crossing_reset``
     - 1
     - both
     - Brings each domain's up flag into the other domain and echoes it back,
       and tells each half of every crossing when to run.
   * - ``sync_2ff``
     - 8
     - both
     - Two-flop synchroniser of a given width, for the two FIFO pointers, the
       two toggles, the two up flags and their echoes.
   * - ``clock_gate``
     - many
     - both
     - Wraps ``sg13g2_slgcp_1``.

Pipeline
--------

The core domain is one pipeline from the sample pins to the bank queues and the
head of the peak-list buffer. An event must reach its bank queue or the head of
the peak-list buffer within 22 cycles of its apex sample entering the block. In
the table below, cycle 1 is the edge that registers the apex sample's word at
the pins, and the last column gives the edge at which a stage's result is
registered.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 8 46

   * - Stage
     - Module
     - Cycles
     - Done at
     - Work
   * - input
     - ``adc_capture``
     - 1
     - 1
     - pin registers, full-scale flags, stamp, settings at a marker
   * - stitch
     - ``lg_delay``, ``stitch_lane``
     - 2
     - 3
     - low-gain delay into a register beside each lane, then the multiply
       by the gain, rounding, replacement and saturation
   * - baseline wait
     - ``baseline``, ``lane_correct``
     - 4
     - 7
     - group sums, word sum, running sums, mean at the centre and broadcast to
       the lane groups, while the samples wait
   * - correct
     - ``lane_correct``
     - 1
     - 8
     - subtract the baseline, saturate, compare with the threshold
   * - detect
     - ``apex_detect``
     - 3
     - 11
     - two cycles of look-ahead for the next word, then the apex flag, window
       and interpolation terms
   * - compaction
     - ``compact``
     - 3
     - 14
     - pairs into quads, quads into halves, halves into slots
   * - slot, spectrum
     - ``event_slot``
     - 2
     - 16
     - partial area sums and bin index, then area, bank and address
   * - to queue
     - ``event_path``, ``bank_queue``
     - 2
     - 18
     - register the address and area in each pair channel and the bank
       match in each queue, then write into the bank queue
   * - slot, peak list
     - ``event_slot``
     - 4
     - 18
     - area and two quotient bits a cycle, then the fraction and position
   * - to buffer head
     - ``peak_stage``
     - 1
     - 19
     - write into the head

Each pair channel registers one copy of the slot events' address and area for
its two queues. Each queue registers its own match of the slots' valid and bank
on the same edge, so the queue control starts from registers inside the
channel, and an RTL assertion checks that match against the channel copy in
every cycle.

An event therefore reaches its bank queue at cycle 18 and the head of the
peak-list buffer at cycle 19, which leaves 4 and 3 cycles of the 22-cycle
bound. ``adc_capture`` stamps each word with a 5-bit count of its entry cycle,
and ``bank_queue`` and ``peak_stage`` each keep a counter that runs in step
with it. An RTL assertion at each queue write and each head write checks
that the event's age is at most 22 cycles.

A write to a setting lands in ``register_file``'s written copy, and a commit
copies all six settings into the active copy in one cycle. ``adc_capture``
latches both groups of active settings with each marker word as it enters. The
per-extraction settings are used from there. Each group of four lanes has its
own copy of the delay, written with the marker word, and each lane has a copy
of the gain, taken one cycle later for the multiply. An RTL assertion checks
every copy against the latched settings. The accumulation settings travel with the marker word
through ten stages to ``spectrum_control``, so a commit always reaches an
extraction and its accumulation at the same marker.

The lane 15 apex of one word needs lanes 0 to 2 of the next word as its
neighbours, and lanes 15 and 0 lie about 5 mm apart. The three wrap-around
values at each end of the lane row are therefore registered once more before
detection uses them. The bin of a spectrum event is computed in the slot before
the divider has finished. It uses the lane's test for a negative fraction,
which must give exactly the divider's sign, as stated under "Spectrum bins" in
"Event processor interface", and an assertion in ``event_slot`` checks the two
against each other.

Bank update and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_update`` takes the head of its queue in each cycle in which the bank is
neither clearing nor swept. The update is a three-stage pipeline on the bank
macro.

1. Read. The queue head's address goes to the B port and is taken by the
   macro at the clock edge.
2. Data. The read data (``B_DOUT``) is registered at the macro pins, and the
   address is compared with the two events ahead.
3. Add. The area is added with saturation and the sum is written through the
   A port at the next edge.

Up to three events for one bank are therefore in flight. The two-port macro has
no read-during-write rule. The event ahead writes after this read,
and the one before it writes on the same edge as the read, which the macro
leaves undefined. ``bank_update`` therefore keeps the last two written sums and
uses the newer matching one instead of the read data. The next event for a bin
then sees an update one cycle after it.

Readout and bank clear
~~~~~~~~~~~~~~~~~~~~~~

After the end point of an accumulation, ``spectrum_control`` waits 12 cycles
and then until all bank queues are empty and all update pipelines are idle,
and then starts the sweep. The update and the sweep therefore never share a
bank port. The sweep reads one address in all eight banks at once, which
gives eight bins, or four spectrum words. ``bank_update`` writes zero to each
swept address through the A port in its add stage. ``readout`` holds two such
entries, picks the two bins of each spectrum word through the bank map, and
sends 4,096 spectrum words and then the seven status words. It issues a new
address only while an entry is free, so it waits whenever the output is held.
The read strobe is registered once for each bank, and each copy drives
only its own bank.

After a core reset, each ``bank_update`` clears its bank in 1,024 cycles by
writing zero to each address. ``STATE`` bit 2 is set during the clear, and
no accumulation starts before it ends.

Bank map
~~~~~~~~

The bin number ``b`` (13 bits) is spread over the eight banks by folding four
3-bit fields together.

.. code-block:: text

   bank    = b[2:0] ^ b[5:3] ^ b[8:6] ^ b[11:9]
   address = b[12:3]

Every bin still has exactly one place, because the address holds ``b[12:3]``
and the bank then gives ``b[2:0]`` back. A plainer map fails for regular apex
spacings. With the plain map ``bank = b[2:0]``, apexes spaced eight samples
apart at ``W`` = 1 all land in one bank, two events a cycle into a bank that
retires one. The two-field map ``b[2:0] ^ b[5:3]`` fails in the
same way for a spacing of 64/7 samples: bins 0, 9, 18, 27, 36, 45, 54 and 64
all map to bank 0, which is 1.75 events a cycle.

The four-field map still has periodic patterns at the required mean rate that
send every apex to one bank, which retires one event a cycle, so they overflow
any queue ("Event processor interface", Spectrum bins, gives one). Such a
pattern is a stated limit of the map. It is tested for an exact overflow
count and is not part of the sustained workload target.

Queue depth
~~~~~~~~~~~

Each bank queue holds 16 events. The depth is checked by simulating the bank
map on the sustained workload and on fixed spacings of 8 to 17 samples, 64/7
and 73/8, at all five bin widths. It must be at least the largest backlog found,
with a margin.

The backlog is the fill of a queue after the writes of a cycle, with one
event retired a cycle, each apex placed at its nearest sample and binned from
its position. ``scripts/bank_map_sweep.py`` gives the worst backlog over 16
phases of each fixed spacing (the first apex at j/16 of the spacing, j = 0 to
15, positions truncated to 1/256 sample, over one extraction of 8192 W + 16
samples):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Spacing (samples)
     - W = 1
     - W = 2
     - W = 4
     - W = 8
     - W = 16
   * - 8
     - 2
     - 2
     - 2
     - 2
     - 3
   * - 9
     - 5
     - 2
     - 1
     - 2
     - 3
   * - 10
     - 2
     - 2
     - 1
     - 2
     - 3
   * - 11
     - 2
     - 1
     - 1
     - 2
     - 2
   * - 12
     - 1
     - 1
     - 1
     - 2
     - 2
   * - 13
     - 1
     - 2
     - 2
     - 2
     - 2
   * - 14
     - 2
     - 2
     - 2
     - 2
     - 2
   * - 15
     - 2
     - 2
     - 2
     - 2
     - 2
   * - 16
     - 1
     - 1
     - 1
     - 1
     - 1
   * - 17
     - 1
     - 1
     - 1
     - 1
     - 1
   * - 64/7
     - 7
     - 1
     - 1
     - 1
     - 3
   * - 73/8
     - 8
     - 2
     - 1
     - 2
     - 3

The worst fixed spacing reaches 8 (73/8 at W = 1). The random workload
generator of the script (gaps of 2 plus a geometric draw, and gaps drawn
uniformly from 2 to 14, both with a mean of eight samples, about 40,000 to
164,000 apexes at each width) reaches at most 8, at W = 16, where the apexes
of one word share a bin. The long draw of the same script
(``scripts/bank_map_sweep.py --long``, about 3.3 million apexes at each width)
reaches 10 with the geometric gaps at W = 16 and 8 with the uniform gaps. The
16 entries therefore leave a margin of 6 events over every case swept.

Peak-list buffer
~~~~~~~~~~~~~~~~

The peak-list buffer is one FIFO of 1,024 words. Its head is a flop stage of 16
entries at every ``SLOTS`` from 3 to 8 that accepts up to ``SLOTS`` words in one
cycle. Its body is the two 512x64 macros, entry ``e`` in
macro ``e[0]``. The head moves up to two words a cycle into the body, one into
each macro. Its read pointer and the body's write pointer advance together, so
even head entries always go to macro 0 and odd ones to macro 1, and each macro
takes its word through an 8-to-1 select. Each select is a register of its own
(``sram_write_entry``), loaded with the read pointer and already decoded for
its macro, so the write data does not wait on an adder and the fan-out of the
shared pointer. A body read waits while its macro is
being written, so each single-port macro does at most one access a cycle, and
writes come first. Two single-port macros cannot take eight words in one cycle,
so an event counts as buffered when it is written to the head, and the 22-cycle
bound is checked there.

The head is a queue served at two words a cycle. Its fill after cycle ``t`` is
the largest excess, over every run of cycles ending at ``t``, of the words that
arrived over twice the run's length less two, so 16 entries take every run of
``n`` cycles with at most ``2n + 14`` words. One apex per eight samples (two
words a cycle) then fills only the body, in about 510 cycles while reads wait.
With one word a cycle into the body the writes alternate between the macros,
and the reads take the other macro. The link sustains at most 100 M words/s, so
a burst above that rate for longer still fills the buffer, and the newest peaks
are then dropped and counted.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Enters at
     - Drives
   * - ``core_clk``
     - 114 or 125 MHz
     - south centre
     - the sample path, the event path, the banks, the peak-list buffer,
       ``readout``, ``output_gate``, ``register_file``, the write side of the
       output FIFO and the core half of ``request_crossing``
   * - ``link_clk``
     - 100 MHz
     - north centre
     - ``config_parser``, ``response_queue``, ``output_arbiter``, the read side
       of the output FIFO and the link half of ``request_crossing``

The block has one level and no hardened block inside it, so its own timing is
the flat timing: the sign-off timing of the routed block covers every path,
and no separate flat timing across a hierarchy is needed.

The two clocks are asynchronous. In scan shift both run at 25 MHz. Three paths
cross between them. The constraints bound all paths between the clocks to one
core period (8.771 ns at 114 MHz, 8.000 ns at 125 MHz), so that a Gray-coded
pointer or held field has settled before the synchroniser behind it can pass
it on.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Crossing
     - Direction
     - Method
   * - output FIFO
     - core to link
     - 16 entries in flops. The write and read pointers cross in Gray code,
       each through a ``sync_2ff``. The link side reads an entry only after
       the write pointer that covers it has crossed. ``full`` is held high
       while the write half is stopped.
   * - register request
     - link to core
     - ``config_parser`` launches a request, and ``request_crossing`` holds
       the write flag, address and data in flops and flips a request toggle.
       The core synchronises the toggle and serves the held request once per
       toggle edge.
   * - register response
     - core to link
     - ``request_crossing`` holds the status and data from the register file
       and flips an answer toggle, which the link synchronises before
       ``config_parser`` takes the held fields. Only one request is in flight,
       so the held fields never change while they are read.

Resets
~~~~~~

Two ``reset_sync`` cells release the logic, one for ``core_rst_n`` in the core
domain and one for ``link_rst_n`` in the link domain. Neither reset reaches a
flop of the other domain. ``crossing_reset`` carries each domain's up flag
into the other domain through a ``sync_2ff`` and echoes it back through a
second one. Each half of every crossing (the FIFO pointers and flags, the
toggles and the flops that follow them) runs while it sees the other domain up
and its own flag echoed. Otherwise it is stopped, and each of its flops is
cleared on the next edge of its own clock.

A reset therefore stops the other domain's half first, within three edges of
that clock, and only then, when the echo falls, its own half. The running side
never reads a pointer or toggle while it is cleared, and its readout, parser
and output logic see only synchronous changes. The up flag of a domain rises
one edge after its own half was cleared and its reset released, so the cleared
pointers have crossed before the other side restarts. The halves restart in
turn, the other domain's first.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside its own domain
     - In the other domain
   * - ``core_rst_n``
     - Clears the sample path, the event path, the queues, the peak-list
       buffer, ``readout``, ``output_gate``, the registers and counters. The
       core halves of the crossings are cleared once the echo falls. Each bank
       clears itself after release.
     - Stops and clears the link halves of the crossings. ``config_parser``
       answers a request in progress with status 5 and takes no request word,
       and ``output_arbiter`` takes no FIFO word and closes an open spectrum
       packet with seven truncated status words.
   * - ``link_rst_n``
     - Clears ``config_parser``, ``response_queue`` and ``output_arbiter``.
       The link halves of the crossings are cleared once the echo falls.
     - Stops and clears the core halves of the crossings. ``output_gate``
       discards and counts the output words while it sees the link down and
       until the packet that was open has ended, so output resumes at the
       start of a packet.

The effect of each reset at the ports and its minimum length are given in
"Event processor interface", section "Resets". A reset of 40 ns keeps each up
flag low for at least six edges of its own clock, so the other domain always
sees it, and the halves restart within about 100 ns of the later release.
``scripts/check_reset_domains.py`` (``make reset-domains``) traces every
asynchronous clear in the synthesized and routed netlists back to its sources
and fails on one that another domain drives.

Speed grades
------------

The block has two speed grades, both released and signed off on one layout:
the 114 MHz grade (``core_clk`` at 8.771 ns) and the 125 MHz grade
(8.000 ns), which serves an ADC pair at 2.0 GS/s that delivers 16 samples on
every core cycle. Both grades are the same block. The function is the same
cycle for cycle at every port, and so are the outline, the pins and their order, the power grid, the
macros, the clock names, the modes and the port prefixes. ``link_clk`` stays at
100 MHz and scan shift at 25 MHz in both grades.

One layout serves both grades. It is built to the 125 MHz grade and signed
off under the limits of both, since a layout that meets 8.000 ns meets
8.771 ns with the same hold.

Configurations
~~~~~~~~~~~~~~

Each grade has a sign-off configuration of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 32 36 20

   * - Grade
     - Configuration
     - Locked limits
     - Design description
   * - 114 MHz
     - ``signoff/event_processor.toml``
     - ``signoff/event_processor.limits.toml``
     - ``design.json``
   * - 125 MHz
     - ``signoff/event_processor_125.toml``
     - ``signoff/event_processor_125.limits.toml``
     - ``design_125.json``

Both configurations include ``signoff/event_processor_common.toml``, which
holds everything that they share. The two limits files differ only in the core
period and its setup uncertainty. ``design_125.json`` is ``design.json`` with
the core clock at 8.000 ns. Edit ``design.json`` and regenerate the other with
``make grade-design``.

Each mode has one constraints file for both grades. ``constraints/func.sdc``
takes the core period from the variable ``CORE_PERIOD_NS``, which each
configuration sets for its functional mode, and stops with an error when the
variable is missing. The setup uncertainty (3% of the period, rounded up to the
picosecond), the bound on the reset pins and the bound on the paths between
the clocks (one core period each) are derived from it. ``constraints/shift.sdc``
keeps the tester's 40 ns in both grades.

The Makefile reads the same variable from the configuration named by
``FLOW_CONFIG`` (``signoff/event_processor_125.toml`` unless you give another) and
exports it to synthesis, layout, views, the timing record and the bench runs,
so the layout is built to that configuration's grade. ``make grades``, which
``make ci`` runs, checks that each configuration's period agrees with its
design description and its locked limit, and that ``design_125.json`` is what
``make grade-design`` writes. A configuration whose period disagrees with its
design description (``tests/cases/grade_period_mismatch.toml``) must fail it.

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 114 MHz
     - 125 MHz
   * - ``core_clk`` period
     - 8.771 ns
     - 8.000 ns
   * - setup uncertainty, 3% of the period
     - 0.264 ns
     - 0.240 ns
   * - period less the uncertainty, before the 5% derates
     - 8.507 ns
     - 7.760 ns
   * - bound on the crossings and the reset pins
     - 8.771 ns
     - 8.000 ns
   * - minimum reset of 40 ns, in whole core cycles
     - 4
     - 5
   * - ``link_clk`` and scan shift periods
     - 10 ns, 40 ns
     - 10 ns, 40 ns

Every ``core_clk`` end therefore needs 0.747 ns more slack at 125 MHz than at
114 MHz. Hold does not move with the period, and neither do the port budgets,
which are delays outside the block. The depths and bounds of the core are
counted in core cycles (the bank queues, the peak-list head and body, the
22-cycle bound, the commit and read windows), so they hold at either period.
The output FIFO is still filled faster than the link drains it, at 125 against
100 MHz.

Release 1.1's layout, built to 8.771 ns, does not meet 8.000 ns. Every
``core_clk`` end with less than +0.747 ns at 8.771 ns falls short: 333 ends in
ten capture units, worst -0.622 ns, -37.62 ns in all (run
``grade125-timing-1``, ``runs/baseline_125.rst``). Each class was then fixed
at its cause, in the RTL where a register could move within its unit without
moving a port's cycle (the stitch lanes, the lane corrector, the bank queues,
the event slots and the peak-list writes), and in the clock tree for the bank
reads. "Closure at 125 MHz" (``runs/closure_125.rst``) gives the runs and
the figures of each step.

Testbench period range
~~~~~~~~~~~~~~~~~~~~~~

The testbench runs at the core period of the layout's grade. It is valid for
any core period from 7.5 to 8.8 ns, and it computes every window that it
checks from both periods by the formulas of "Event processor interface".

The range stops at 8.8 ns because of the idle link cycle that a late write
pointer can leave inside a spectrum packet (see "Readout start" in the
interface). The interface allows it only among the first spectrum words, as
many as the core takes to gain a whole link cycle on the link, which is nine at
8.771 ns and six at 8.000 ns. That count grows without bound as the core period
nears the link period, and near 8.9 ns it would exceed what the interface
allows.

Scan and clock gating
---------------------

Every flop outside the macros is a mux-D scan flop. Synthesis maps to plain
flops, and the floorplan step swaps each one for its scan twin under the same
name and joins its shift enable to ``scan_en``. After the first global
placement the flops are stitched by location into 32 chains in the core domain
and 2 in the link domain. No chain crosses a domain, each chain runs north and
back south through one strip of the block, and the two flops of a
synchroniser stay next to each other in a chain.

``test_mode`` makes each ``reset_sync`` pass its pin through, so the reset
pins control the flops directly, and drives the test enable of all clock
gates, so that all flops shift. Hold both reset pins high while you shift and
capture. The macros are not on any chain.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Domain
     - Chains
     - Ports
   * - ``core_clk``
     - 32
     - ``scan_core_in``, ``scan_core_out``
   * - ``link_clk``
     - 2
     - ``scan_link_in``, ``scan_link_out``

The placement of release 1.1 gives 32 core chains of 824 to 829 flops and 2
link chains of 212 and 216 flops (``make check``). Run ``place-9``
(``runs/floorplan_channels.rst``) gave 211 to 213 flops in the link chains. The
scan shift simulation (``make scan-shift``)
shifts a random pattern through every chain in exactly its traced length.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
enabled by the valid or write signal of the registers behind them. They gate
the following groups:

- the window and interpolation terms of each ``apex_detect``, on an apex,
- each stage of each ``event_slot``,
- each entry of each ``bank_queue``,
- the sweep buffer and the per-spectrum counters of ``readout``,
- the head entries and the output queue of ``peak_stage``,
- the entries of the output FIFO and of ``response_queue``,
- the held request and answer of ``request_crossing``,
- each register and counter of ``register_file``.

The gates of ``register_file`` are also open while the core is in reset, so
that the gated registers are cleared in simulation by a reset that is low from
time zero.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 32 8 30

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_event_path.u_bank[k].u_bank_sram.u_sram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 8
     - spectrum, 1,024 bins a bank, B port reads, A port writes
   * - ``u_event_path.u_peak_stage.u_peak[k].u_peak_sram.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - peak-list buffer body, written and read in turn

Both ports of each macro run on ``core_clk``. The ``A_DLY`` and ``B_DLY``
pins are tied to 1 as the macro's datasheet requires, the BIST inputs are tied
inactive, and the bit masks are tied to all ones.

The B port's read data (``B_DOUT``) is valid 7.41 ns after the clock at the
slow corner, against a period of 8.771 ns. This figure is taken from the
macro's slow-corner Liberty model and is an estimate. Only 1.10 ns is left for
the setup uncertainty of 0.264 ns, the setup time of the capturing flop and the
5% on-chip variation derate (0.37 ns on the macro's delay alone). The read data
of both macro types is therefore registered at the macro pins with no logic in
front of the register, and the clock tree gives the bank macros their clock
earlier than the flops that capture their read data.

At 125 MHz only 0.59 ns is left, less than the uncertainty of 0.24 ns and the
derate together, so the bank read can meet 8.000 ns only with its macro clock
earlier still (see "Speed grades").

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:1 rectangle, long edges north and south, with the ADC pair
to the south and the readout link to the north. Utilization is the synthesized
cell area, before scan flops are swapped in, divided by the core area less the
macro area. It is 56% at RTL freeze, and the outline is frozen from it.

The RTL is frozen with 113,727 synthesized cells and 2,157,617 um2 (2.158 mm2)
of synthesized cell area (commit be4ac24, which drops the cells that drove
nothing). The floorplan check (``make check``) reads this figure from the
synthesized netlist. Note that 0.005 mm2 of cell area moves the 56% die by
about 9,000 um2, so the area is given to four digits.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - spectrum macros, 8 x 685.49 x 385.37 um
     - 2.1133 mm2
   * - peak-list macros, 2 x 784.48 x 191.34 um
     - 0.3002 mm2
   * - all macros
     - 2.4135 mm2
   * - synthesized cells at freeze
     - 2.1576 mm2
   * - core less macros at 56%
     - 3.853 mm2
   * - core area at 56%
     - 6.266 mm2

The die is built from whole rows (3.78 um) and sites (0.48 um). A die of 334
rows is 1262.52 um high, and four times that, 5050.08 um, is a whole number of
sites, so the die is exactly 4:1 at 6,375,827 um2, under the 6,410,000 um2 of
the frozen outline. Margins of two rows north and south and of 28 sites
(13.44 um) east and west leave a core of 5023.20 x 1247.40 um (6.2659 mm2), in
which the synthesized cells fill 56.01% of the core less the macros.

Scan flops, tie cells, the clock trees and repair bring the placed area to
about 2.7 mm2 against 3.82 mm2 of rows outside the macros and their keep-outs,
a mean placed density near 70%. A region budget at this utilization therefore
cannot be 60%. Each region is held instead to the density at which the block
has routed (see "Region density").

Macro row
~~~~~~~~~

Eight banks lying flat in one row would need 5.48 mm, more than the core is
wide. The banks therefore stand upright (385 x 685 um) along the north edge in
four pairs. In each pair the west bank is placed R90 with its pins to the east
and the east bank R270 with its pins to the west, so the two pin edges face a
shared vertical channel of 328 um. The channel holds both banks' queues and
update pipelines. A pair with its channel is 1098.74 um wide.

The two peak-list macros stand upright as well (191 x 784 um), R90 on the west
and R270 on the east, with their pin edges facing a centre channel between the
two inner pairs. The centre channel lies under the link pins and holds the
peak-list buffer head, the output FIFO and the link-domain logic. It takes the
width that the rest of the row leaves, and must stay at 220 um or more because
about 610 nets leave it.

.. code-block:: text

   core width                  5023.20 um
   edge gaps        2 x 0          -0.00
   pair gaps        4 x 4.8       -19.20
   pairs            4 x 1098.74 -4394.96
   peak-list macros 2 x 191.34   -382.68
   centre channel                226.36 um

The macro edges without pins face each other or the core edge, so they need
only a keep-out of 1.92 um and a gap of 4.8 um. The pin edges keep 6 um free
for the Metal2 to Metal4 wires into the pins. Each ``bin_read`` register of
``bank_update`` is fixed on the row beside its ``B_DOUT`` pin before
timing-driven placement, because the read path leaves no time for a wire along
the 685 um pin edge.

Placement first holds each bank's queue and update pipeline in a placement
region made of its pair's channel and a strip of the south band, 45.36 um high,
under the whole pair. The regions are lifted after timing-driven placement.
Tie cells, repair buffers and clock and hold cells join no region, so with the
regions kept the legaliser would push them out of the channels.

South band
~~~~~~~~~~

The south band is the core height less an upright bank and its keep-out,
560 um. The peak-list macros reach 99 um further south than the banks. The
band holds the 16 lane slices along the ADC pins, the compaction tree above
them, ``baseline`` and the event slots at the centre. The slot events travel
north into each channel, and the readout data travels over Metal5 to the
centre, above the macros, which block Metal1 to Metal4 only.

Two points of this floorplan needed proof before the flow depended on them:
the router's access to the macro's Metal2 pins on a rotated edge, and the grid
connection to an upright macro's Metal4 supply pins. Both were tried on one
pair of upright banks with their channel logic and the block's grid, placed
and routed in detail (run ``pair-trial``). The router ended with no violation
and all supply shapes were connected, so the fallback (flat banks in four
columns of two, which leaves a south band of about 300 um) was not needed.

Added cells
~~~~~~~~~~~

The placed area is kept near the synthesized area in three ways, none of which
removes function.

- Synthesis chooses buffers before the cells have places. They are removed
  before the first placement (7,805 of them), and repair puts back those that
  the placed wires need. Each port keeps its own buffer beside its pin.
- About 15,000 registers without a reset tie their ``RESET_B`` pin high. Each
  tied pin first gets a tie cell beside it, then the pins in one bucket of
  28.8 x 15.12 um share one tie, up to the library's fanout limit of 8. This
  leaves 4,341 of 17,147 tie cells and returns about 0.093 mm2.
- Every register uses the scan flop with Q alone (``sg13g2_sdfrbpq``), since
  no register reads QN.

Region density
~~~~~~~~~~~~~~

The placement step reports the placed cell density of each region below, and
the floorplan check fails when a region is denser than the densest placement
that has routed with no global-route overflow and no router marker. The limits
are in ``flow/region_limits.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 38 12 12

   * - Region
     - Rows
     - Contents
     - Placed
     - Limit
   * - south band
     - 2.771 mm2
     - lanes, ``baseline``, ``compact``, event slots, strips under the pairs
     - 71.8%
     - 72.1%
   * - each pair channel
     - 0.222 mm2
     - two ``bank_queue``, two ``bank_update``
     - 64.7 to 66.2%
     - 66.2%
   * - centre channel
     - 0.153 mm2
     - ``peak_stage``, output FIFO, link side
     - 72.9%
     - 73.1%

The placed figures are from run ``outline-5``, the layout of ``signoff-9``
(``runs/frozen_outline.rst``). The layout built to 8.000 ns (run ``cand-2``)
places the south band at 71.2%, the pair channels at 63.5 to 65.2% and the
centre channel at 71.6%.

Pins
~~~~

Signal pins are on Metal2 and Metal4, on the south and north edges only.

- Each lane's 24 sample pins (12 high gain and 12 low gain, interleaved) and
  the inputs and outputs of two core scan chains sit below that lane's slice,
  lanes 0 to 15 from west to east, at a pitch of 9.6 um.
- ``core_clk``, ``adc_marker``, ``core_rst_n``, ``scan_en``, ``test_mode`` and
  the two link scan chains' pins are at the south centre, on Metal4, at a
  pitch of 4.8 um.
- The link ports and ``link_rst_n`` are at the north centre, above the centre
  channel, at a pitch of 1.92 um, with ``link_clk`` in the middle.

That makes 457 pins on the south edge and 105 on the north edge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5 and clock nets on Metal3 to Metal5.
Metal1 carries only the cell shapes and the rails. TopMetal2 is left to
the chip.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Grid layer
     - Width
     - Pitch, each net
     - Use
   * - Metal1 rails
     - 0.44 um
     - row pitch
     - follow the cell rows
   * - Metal5 straps
     - 1.2 um
     - 98.28 um (26 rows)
     - east to west, each lying on a rail of its own net and joined to it by
       single-cut via stacks every 9.6 um, and to every TopMetal1 strap it
       crosses
   * - TopMetal1 straps
     - 3.2 um
     - 75.6 um
     - north to south over the whole core, joined to the rails by stacked
       vias, and the block's supply pins

A Metal5 strap lies exactly on a rail of its own net so that it shares that
rail's via stack to TopMetal1 and leaves the neighbouring rails room for their
own stacks. Straps between the rails left rails without stacks. The strap
stays under 1.4 um, above which the kit asks for two cuts in every via onto
it, and the two nets' straps take 2.4% of Metal5. All macros stand upright,
so their Metal4 supply pins run east to west. The TopMetal1 straps cross them
and connect to them with stacked vias. The macros' ``VDD!`` and ``VDDARRAY!``
pins are joined to ``VDD``.

The static IR drop limit is 3% of the supply on each rail at the typical
corner, for the drop from the chip's supply pads to any cell. The chip and the
block share it, because their drops add: the block's own grid, from the
crossings with the chip's straps down to the cell rails, is held to 2% on each
rail, and the chip keeps 1%. The TopMetal2 strap pitch that the chip must keep
over the block is given in "Event processor integration notes".

Fed only where the chip's TopMetal2 straps cross the block's TopMetal1 straps
(seven crossings a strap at the widest pitch that the integration notes
allow), the workload gives a static drop of 0.15% on each rail at the typical
corner (run ``eco-2``, ``runs/feed_points.rst``), well inside the block's share.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the south centre, where the lanes and slots are, and
spreads along the south band to the lanes and north into the pair channels.
The tree builder spaces the trunk itself, and each leaf buffer drives at most
eight sinks, because the kit's fanout limit of 8 applies to clock nets too. It
may spend skew on timing.

The clock-tree stage then splits each macro's clock between its read and its
write. A bank's read port (``B_CLK``) takes 7.84 ns to ``B_DOUT`` at the slow
corner with its derate, against 7.76 ns of period less uncertainty at
125 MHz, so it must be clocked well ahead of the ``bin_read`` registers. The
stage moves ``B_CLK`` up the tree, one buffer at a time, until it leads the
mean clock of its bank's read registers by 0.95 ns at the tree stage, which
left each bank's worst read about 0.5 to 0.7 ns less than that in the rebuilds.
The write port (``A_CLK``) of each bank and peak-list macro gets a buffer of
its own beside the pin, so the writes lose less of the period to the macros'
early clock. The B inputs keep over 3 ns of slack, and hold into the A pins
is repaired with the rest.
``link_clk`` enters at the north centre and drives only the link logic in the
centre channel, so its tree is small.

On the layout built to 8.000 ns (run ``cand-2``, timed from sign-off's
extraction in its timing record, ``runs/closure_125.rst``) the 26,169
flip-flops see the core clock from 2.238 to 2.869 ns at the slow corner, a
mean of 2.418 ns and a spread of 0.631 ns. With the macros' clock pins the
spread is 1.815 ns, from bank 6's ``B_CLK`` at 1.054 ns. The largest slew at a
clock pin is 76.5 ps at the typical corner (run ``signoff-12``, whose bar is
150 ps). Each bank's read clock and write clock stand as follows, with the
levels that ``B_CLK`` climbed at the tree stage and its lead there:

====  ==============  ===========  ==========  ===========  ==========
Bank  Levels climbed  Lead, tree   ``B_CLK``   Lead, final  ``A_CLK``
====  ==============  ===========  ==========  ===========  ==========
0     3               1.074        1.185       1.102        1.711
1     3               1.067        1.187       1.124        1.762
2     3               0.946        1.398       0.962        2.012
3     4               1.087        1.170       1.252        2.014
4     3               0.949        1.439       1.003        2.023
5     4               1.113        1.241       1.188        2.023
6     5               1.342        1.054       1.392        2.086
7     5               1.337        1.058       1.360        1.976
====  ==============  ===========  ==========  ===========  ==========

Times are in ns at the slow corner, and a lead is the mean clock of the bank's
``bin_read`` registers less ``B_CLK``. Each of the ten write clock buffers
(``clkbuf_write_*``, one ``sg13g2_buf_4`` a macro) sits 8 or 9 levels down
the tree. The two peak-list macros see ``A_CLK`` at
1.734 and 1.735 ns, and the clock gates see the clock from 1.160 to 1.962 ns.

Size
----

The sizing parameter ``SLOTS`` (3 to 8) sets the number of event slots. The
slots, the compaction tree's last stage, the queue write ports and the
peak-list buffer head grow with it, while the lanes, ``baseline``, the bank
updates and the link side do not. The plan is 8, which is lossless. The first
synthesis counts cells at ``SLOTS`` = 8, and ``SLOTS`` is then set within its
range to come nearest to about 110,000 cells. Below 8, apexes beyond ``SLOTS``
in one word are dropped and counted as dropped apexes. Nothing is added to
reach a size.

The first synthesis at ``SLOTS`` = 8 gave 113,971 cells (run ``place-4``), and
the signed-off netlist has 113,717 (run ``signoff-9``), since synthesis no
longer keeps cells that drive nothing. Synthesis at 8.000 ns gives 113,969 by
sign-off's count (run ``signoff-12``). That is the nearest
count to the 110,000-cell estimate within the range, so ``SLOTS`` stays at 8.
