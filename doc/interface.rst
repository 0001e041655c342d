Event processor interface
=========================

The event processor is driven by two clocks. You feed it one 16-sample word of
dual-gain ADC data on every ``core_clk`` cycle, you configure it over a 32-bit
packet input on ``link_clk``, and you read peak words, spectra, status packets
and register responses from one 64-bit output stream on ``link_clk``. This
document gives everything that is seen at the ports and in the registers. The
numeric rules are stated once, here, and the reference model, the RTL and the
testbench follow them.

Ports
-----

=====================  ===  =====  ==========  ===================================================
Port                   Dir  Width  Clock       Use
=====================  ===  =====  ==========  ===================================================
``core_clk``           in   1                  core clock, 114 or 125 MHz by speed grade
``core_rst_n``         in   1      async       core domain reset, active low
``adc_hg``             in   192    core_clk    16 high-gain samples, lane k in bits 12k+11..12k
``adc_lg``             in   192    core_clk    16 low-gain samples, same packing
``adc_marker``         in   1      core_clk    an extraction starts at lane 0 of this word
``link_clk``           in   1                  link clock, 100 MHz
``link_rst_n``         in   1      async       link domain reset, active low
``link_in_data``       in   32     link_clk    configuration packet word
``link_in_valid``      in   1      link_clk    ``link_in_data`` is valid
``link_in_ready``      out  1      link_clk    the block takes the word in this cycle
``link_out_data``      out  64     link_clk    output word
``link_out_kind``      out  2      link_clk    0 peak, 1 spectrum, 2 response, 3 status
``link_out_last``      out  1      link_clk    the word ends a packet
``link_out_valid``     out  1      link_clk    ``link_out_data`` is valid
``link_out_ready``     in   1      link_clk    the host takes the word in this cycle
``scan_en``            in   1      static      scan shift enable
``test_mode``          in   1      static      reset bypass and clock-gate test enable
``scan_core_in``       in   32     core_clk    core domain scan chain inputs
``scan_core_out``      out  32     core_clk    core domain scan chain outputs
``scan_link_in``       in   2      link_clk    link domain scan chain inputs
``scan_link_out``      out  2      link_clk    link domain scan chain outputs
=====================  ===  =====  ==========  ===================================================

The block comes in two speed grades from one layout, with ``core_clk`` at
114 MHz (8.771 ns) or 125 MHz (8.000 ns). ``link_clk`` runs at 100 MHz in both,
asynchronous to ``core_clk``. In this document Tc is the ``core_clk`` period
and Tl the ``link_clk`` period. Every bound that depends on the two periods is
given as a formula in Tc and Tl, with its figures at both grades, and holds
for any Tc from 7.5 to 8.8 ns at Tl = 10 ns (see "Latency" for both ends).

Samples are 12-bit two's complement. Lane 0 is the oldest sample of a word,
so the sample stream is ``s[16t + k]`` for word ``t`` and lane ``k``. A word is
taken on every rising edge of ``core_clk`` while the core is out of reset. There
is no valid or ready on the sample side, and the block never stalls it.

Both output and input streams use valid/ready handshakes. A word moves in a
cycle where valid and ready are both high. Once ``link_out_valid`` is high it
stays high, with the same data, kind and last, until the word is taken. The
same holds for ``link_in_valid`` and ``link_in_data``.

``scan_en`` and ``test_mode`` are held low in functional operation. The scan
ports have no function in that mode, and ``scan_core_out`` and
``scan_link_out`` are then undefined.

Processing
----------

Stitching
~~~~~~~~~

For every sample ``n`` the stitched sample ``s[n]`` is a 16-bit signed value.

1. The low-gain sample delayed by ``D`` samples, ``lg[n - D]``, is multiplied
   by the 12-bit unsigned gain ``G`` (4.8 format). The 24-bit product ``x`` is
   divided by 256 and rounded to nearest, with ties away from zero:
   ``y = (x + 128) >> 8`` for ``x >= 0`` and ``y = -((-x + 128) >> 8)`` for ``x < 0``.
2. If any high-gain sample ``hg[m]`` with ``n - 2 <= m <= n + 2`` is +2047 or
   -2048, ``s[n] = sat16(y)``. Otherwise ``s[n] = hg[n]``, sign-extended.

The neighbourhood runs across lanes and words. Samples from before the last
core reset count as zero in the delay line and as never full-scale in the
neighbourhood.

Extractions
~~~~~~~~~~~

An extraction starts at lane 0 of each word whose ``adc_marker`` is high and
runs until the next marker. Its samples are numbered by the index
``i = 0, 1, 2, ...`` from its first sample. Extractions are numbered from 0 at
the first marker after a core reset, modulo 65536. Samples before the first
marker after a core reset belong to no extraction, and their apexes are
ignored. An apex with ``i > 2^20 - 1`` is ignored too.

Baseline
~~~~~~~~

For an extraction whose marker is on word ``t`` and with pre-window
``N = 2^p`` samples, ``B`` is the sum of the stitched samples
``s[16t - N] .. s[16t - 1]``, divided by ``N`` and truncated toward zero.
Samples from before the last core reset count as zero. Every sample of the
extraction is corrected to ``c[n] = sat16(s[n] - B)``. Samples before the first
marker use ``B = 0``.

Apexes
~~~~~~

Sample ``n`` is an apex when ``c[n] > T``, ``c[n] > c[n-1]`` and
``c[n] > c[n+1]``, over the continuous corrected stream and across extraction
boundaries. ``T`` is the threshold of the extraction that holds ``n``, and the
neighbours are corrected with their own extraction's baseline. Two apexes are
never adjacent. Each apex carries:

- area ``A``: ``c[n-3] + ... + c[n+3]``, 20-bit two's complement.
- fraction ``f = (128 (c[n+1] - c[n-1])) / (2c[n] - c[n-1] - c[n+1])``,
  truncated toward zero, which lies in -127 to 127.
- position ``P = 256 i + f``. When ``256 i + f`` is negative (``i = 0`` and
  ``f < 0``), the peak word carries ``P = 0`` and the apex lies outside the
  spectrum.

The fraction is the three-point parabolic interpolation of the peak, as in
"Design, Implementation, and Construction of Reconfigurable Hardware for
Computer Music", section 2.3.2.1, scaled to 1/256 sample.

Spectrum bins
~~~~~~~~~~~~~

With bin width ``W = 2^w`` samples, the bin of an apex is
``b = floor((256 i + f) / (256 W))``. Only ``0 <= b < 8192`` is co-added. Each
bin is a 32-bit two's complement sum of the areas of its apexes, saturating at
both ends, and apexes are added in the order of their samples.

Spectrum events wait in one queue per bank. The bank of bin ``b`` is
``b[2:0] ^ b[5:3] ^ b[8:6] ^ b[11:9]``. Each queue holds 16 events and retires
one a cycle. In each cycle a queue first retires its oldest event and then
takes that cycle's new events for its bank in sample order while it has room.
The events that find no room are dropped and counted as queue overflows of
that bank, in the cycle they are refused. The events of one sample word reach
the queues in the same cycle, one sample word a cycle. A random workload at one
apex per eight samples overflows no queue, but a periodic one can: at W = 1,
apexes at samples 1, 8, 19, 26, 37, 44, 55 and 62 of every 64 all go to bank 1.

Modes
-----

Peak-list mode
~~~~~~~~~~~~~~

Every apex of every extraction gives one peak word, in sample order. Peak words
are buffered in a 1024-word buffer ahead of the link. The peak words of one
sample word reach the head of the buffer in the same cycle. The head holds 16
words and passes up to two words a cycle to the body, which holds the rest.

In each cycle the head takes the arriving words in sample order while it has
room, counting the entries that leave in that cycle (two, or one when it holds
only one), and while the whole buffer holds fewer than 1024 words. The buffer
counts a word from the cycle it enters the head until the readout takes it
toward the output FIFO, so the head, the body and the buffer's 4-word output
queue count, and the output FIFO does not. The words that find no room are
dropped, so the newest peaks are the ones lost, and they are counted as
peak-list drops in the cycle the head refuses them.

While the buffer holds fewer than 1024 words, no peak word is dropped as long as
every run of ``n`` consecutive cycles brings at most ``2n + 14`` peak words. A
burst at one apex per eight samples (two words a cycle) is therefore held until
the whole buffer is full, which takes about 500 cycles, and only a longer burst
above the link's rate loses words. Writes into the body take precedence over
reads from it, so the link can idle for as long as the head passes two words a
cycle.

Past the buffer, up to 18 peak words wait for the host: one in the readout's
output register, 16 in the output FIFO and one on ``link_out``. Words move past
the buffer only in cycles in which the head passes fewer than two words to the
body. While ``link_out_ready`` is held low, the dropped words follow from two
rules:

- Once 18 words wait past the buffer, the buffer keeps the words that it holds
  and refuses every later word until the host takes one.
- A burst into a held output with nothing past the buffer keeps its first 1024
  words. As the 18 places past the buffer fill, each frees a place in the
  buffer that the next arriving word takes, so 18 of the later words are kept
  as well, in arrival order.

Spectrum mode
~~~~~~~~~~~~~

An accumulation starts at a marker while the block is in spectrum mode and no
accumulation or readout is active, and once the bank clear after a core reset
has finished. That marker latches the mode, ``w`` and ``E`` for the whole
accumulation. The accumulation takes ``E`` extractions and ends at the earlier
of:

- the marker that ends the E-th extraction, and
- the E-th extraction's sample ``8192 W + 3`` passing detection, which is the
  last sample that can still make an apex in bin 8191.

From that point until the status packet has been written to the output, every
marker starts a skipped extraction, which is counted and whose apexes are
ignored. Once the last apex of the accumulation has been added, the spectrum is
sent as one packet: 4096 spectrum words, in bin order, then seven status words.
Each bin is cleared as it is read, so the next accumulation starts from zero.

At the ports, the end of the skipped span follows the ``link_clk`` edge that
takes status word 6. With ``link_out_ready`` held high through the packet:

- A marker word taken by the block more than 17 Tl + 10 Tc before that edge
  starts a skipped extraction.
- A marker word taken less than 4 Tl + 10 Tc before that edge, or later,
  starts the next accumulation.
- A marker word in between does either.
- A skipped extraction whose marker word was taken more than 17 Tl + 17 Tc
  before that edge is counted in the packet's status words. A later one is
  counted there or in the next status packet.

The 4 Tl are the crossing of the output FIFO with no word ahead of status
word 6, and the 17 Tl the crossing with 16 words ahead. With any other pattern
of ``link_out_ready``, a marker word taken at or after that edge starts the
next accumulation.

=====================================  ==================  ========  ========
Marker word taken before the edge      Bound               114 MHz   125 MHz
=====================================  ==================  ========  ========
skipped, if more than                  17 Tl + 10 Tc       257.7 ns  250.0 ns
starts the next accumulation, if less  4 Tl + 10 Tc        127.7 ns  120.0 ns
counted in this packet, if more than   17 Tl + 17 Tc       319.1 ns  306.0 ns
=====================================  ==================  ========  ========

A marker while the block is in spectrum mode but the bank clear after a core
reset has not finished also starts a skipped extraction. That is a marker on
any of words 0 to 1011, counting the first word taken after the reset as word
0. From word 1012 a marker can start an accumulation.

Readout start
~~~~~~~~~~~~~

The readout starts a fixed number of core cycles after the word that ends the
accumulation, or later when a bank queue still holds events of the
accumulation at that point. Take ``R`` as the rising edge of ``core_clk`` that
registers the ending word at the pins. That is the marker word that ends the
E-th extraction, or the word that holds its sample ``8192 W + 3`` (word
``512 W`` of the extraction), whichever enters first. Take ``c`` as the number
of cycles from the ending word to the cycle in which the last event of the
accumulation retires from its bank queue, with the queues run by the rule under
"Spectrum bins" at one sample word a cycle. The readout writes the first
spectrum word into the output FIFO at core edge ``R + N``, where
``N = max(32, 28 + c)``. A backlog in the queues therefore delays the readout
only when ``c`` is above 4.

=============================================  ============================================
Step                                           Edge
=============================================  ============================================
ending word registered at the pins             ``R``
end point registered, 12-cycle drain started   ``R + 12``
sweep started                                  ``R + 25``, or ``R + 21 + c``
first spectrum word written into the FIFO      ``R + N``
write pointer through two ``link_clk`` flops   2nd ``link_clk`` edge after it, 3rd if late
FIFO shown not empty                           3rd or 4th ``link_clk`` edge
first spectrum word on ``link_out``            4th or 5th ``link_clk`` edge
=============================================  ============================================

With ``link_out_ready`` held high, the output FIFO empty and no response
waiting, ``link_out_valid`` therefore rises with the first spectrum word more
than N Tc + 3 Tl after ``R``, and at most N Tc + 5 Tl after it. At ``N = 32``
that is 310.7 to 330.7 ns at 114 MHz and 286.0 to 306.0 ns at 125 MHz. The
fifth link cycle is taken only when the write pointer's synchroniser resolves
late.

``link_out_ready`` does not move that point. The register on ``link_out`` is
loaded whenever it is empty, and the readout writes into an empty FIFO without
waiting for the link, so the first spectrum word reaches ``link_out`` at the
same edge and then waits there until you take it. With the output FIFO empty
and no response waiting at the end of the accumulation, the first spectrum
word is taken at the first ``link_clk`` edge at which ``link_out_ready`` is
high, counting only the edges more than N Tc + 4 Tl after ``R``, or more than
N Tc + 5 Tl when the write pointer resolves late. This holds for any pattern
of ``link_out_ready``.

If you hold ``link_out_ready`` low and raise it at edge ``U``, the first
spectrum word is therefore taken no earlier than ``U`` and more than
N Tc + 4 Tl after ``R``. It is taken at the latest at ``U`` or at
N Tc + 5 Tl after ``R``, whichever is later, and exactly at ``U`` when ``U`` is
more than N Tc + 5 Tl after ``R``, or more than N Tc + 4 Tl when the write
pointer resolves in time. At ``N = 32``, and with ``U`` at most 32 Tc + 4 Tl
after ``R`` (320.7 ns at 114 MHz, 296.0 ns at 125 MHz), the word is taken more
than 32 Tc + 4 Tl and at most 32 Tc + 5 Tl after ``R`` (330.7 ns at 114 MHz,
306.0 ns at 125 MHz).

Once the first spectrum word has been taken, each later word of the packet is
taken at the next edge at which ``link_out_ready`` is high, also when the
output was held until the FIFO filled. The FIFO holds 16 words, and a place
that the link frees is written again four core cycles later and seen at the
link side within three more link cycles, so the FIFO runs empty inside a
packet only for the one idle link cycle that a late write pointer can leave
before one of words 1 to K - 1 (see "Latency").

Output stream
-------------

Word formats
~~~~~~~~~~~~

=========  ====  ===========================================================
Kind       Code  Data
=========  ====  ===========================================================
peak       0     [63:36] position P, [35:16] area A, [15:0] extraction number
spectrum   1     [31:0] bin 2k, [63:32] bin 2k+1, for the k-th word
response   2     [63:56] status, [55:48] tag, [47:32] address, [31:0] data
status     3     see the status packet below
=========  ====  ===========================================================

Packets
~~~~~~~

=================  ============================================  ===========
Packet             Words                                         ``last``
=================  ============================================  ===========
peak               one peak word                                 on the word
spectrum           4096 spectrum words, then 7 status words      on status word 6
response           one response word                             on the word
=================  ============================================  ===========

The status words of a spectrum packet:

====  ==================================================================
Word  Fields
====  ==================================================================
0     [63:32] spectrum number, [31:16] extractions accumulated, [0] truncated
1     [31:0] queue overflows, bank 0; [63:32] bank 1
2     [31:0] bank 2; [63:32] bank 3
3     [31:0] bank 4; [63:32] bank 5
4     [31:0] bank 6; [63:32] bank 7
5     [31:0] dropped apexes; [63:32] peak-list drops
6     [31:0] skipped extractions; [63:32] output words dropped during link reset
====  ==================================================================

The spectrum number counts spectra from 0 after a core reset. The counts in
words 1 to 6 are those since the previous status packet (or since the core
reset) and are cleared when they are captured for this packet. They are
independent of the register counters. A word that is discarded during a link
reset after its packet's counts were captured (its own status words, for
example) is counted in the next status packet.

If the core is reset while a spectrum packet is open at the link side (from
its first word until its status word 6 reaches ``link_out``), the
link side closes the packet with seven status words. Word 0 has only the
truncated bit set, words 1 to 6 are zero, and word 6 has ``last`` high. A word
that waits on ``link_out`` when the reset reaches the link side stays there
and is taken before the seven status words.

Order
~~~~~

Peak words leave in the order of their apexes. Peak words of apexes before an
accumulation leave before its spectrum packet. A response is sent between
packets, never inside a spectrum packet, and it may come before or after peak
words whose apexes arrive while the request is processed: that order is free.
Responses leave in the order of their requests.

Latency
~~~~~~~

The latencies below hold while the output is free: ``link_out_ready`` is high,
no spectrum packet is open and no earlier word or response waits. Edges are
rising edges, and a word is taken at the ``link_clk`` edge at which
``link_out_valid`` and ``link_out_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - From
     - To
     - Latency
   * - ``link_clk`` edge that takes the header of a read, or the data word of
       a write
     - response word taken
     - more than 2 Tc + 4 Tl and at most 4 Tc + 6 Tl later (57.5 to 95.1 ns
       at 114 MHz, 56.0 to 92.0 ns at 125 MHz), at ``link_clk`` edge
       5 + floor(2 Tc / Tl) to 6 + floor(4 Tc / Tl), which is edge 6 to 9 at
       both grades
   * - ``link_clk`` edge that takes a header with a bad opcode
     - response word taken
     - 2 ``link_clk`` edges later
   * - ``core_clk`` edge that takes the word holding an apex, in peak-list
       mode
     - its peak word taken
     - more than 24 Tc + 4 Tl and at most 24 Tc + 6 Tl (250.5 to 270.5 ns at
       114 MHz, 232.0 to 252.0 ns at 125 MHz)
   * - ``link_clk`` edge that takes spectrum word 4095
     - status word 0 taken
     - the next ``link_clk`` edge

Once the first word of a spectrum packet has been taken, each of its 4103
words is taken at the ``link_clk`` edge after the one before it, with one
exception. When the write pointer resolves late, one idle link cycle can come
before one of words 1 to K - 1. The readout writes a word every core cycle and
the link takes one every link cycle, so the FIFO gains Tl - Tc a word. From
word K on it holds a word in hand, where K is the first count of words that
gains more than a whole link cycle, K (Tl - Tc) > Tl::

    K = floor(Tl / (Tl - Tc)) + 1

K is 9 at 114 MHz (1.229 ns a word) and 6 at 125 MHz (2.0 ns a word), so the
idle cycle can come before one of words 1 to 8 or 1 to 5. The interface allows
it among the first eight words at most, which needs K <= 9, that is
Tc < 8 Tl / 9 = 8.889 ns. At 9.0 ns K would be 11. This bounds the range of
Tc at 8.8 ns. Its lower end, 7.5 ns, keeps the last response edge above at
6 + floor(4 Tc / Tl) = 9. A request or
answer that crosses between the clocks is counted from the first edge of the
other clock after it changes. A change that reaches a synchroniser near the
edge can resolve one cycle of that clock late, and every bound in this document
allows one late cycle at each synchroniser on the path. The request toggle adds
one core cycle to a response and the answer toggle one link cycle. The write
pointer of the output FIFO adds one link cycle to a peak word.

Configuration
-------------

Request packets
~~~~~~~~~~~~~~~

A request is one or two 32-bit words on ``link_in``.

==========  =====================================================================
Word        Fields
==========  =====================================================================
header      [31:28] opcode (1 write, 2 read), [27:24] zero, [23:16] tag, [15:0] address
data        the 32-bit write value, for a write only
==========  =====================================================================

Every request gets exactly one response word with the tag and address of its
header. The response data is the register value after a write, or the read
value. A response with status 1, 2 or 5 carries data 0. A header with any other opcode, or with bits 27:24 not zero, takes no
data word and is answered with status 2. Requests are served one at a time, in
order. ``link_in_ready`` is low while a request is being served and while
either domain is in reset.

========  ===========================================================
Status    Meaning
========  ===========================================================
0         done
1         unknown address (a write has no effect, a read returns 0)
2         bad opcode
3         value out of range (the register keeps its value)
4         read-only register (the write has no effect)
5         abandoned, because the core domain was reset while serving it
========  ===========================================================

Registers
~~~~~~~~~

Addresses are word addresses. Unused bits  read as zero and are ignored on
writes. All registers are in the core domain and return to the reset value at a
core reset. A link reset changes no register.

=======  ===============  ====  ==========  ==================================================
Address  Name             Type  Reset       Fields
=======  ===============  ====  ==========  ==================================================
0x00     ``ID``           RO    0x45500001  block identifier and version
0x01     ``MODE``         RW    0x00000000  [0] spectrum mode, [6:4] ``w`` (0 to 4)
0x02     ``EXTRACTIONS``  RW    0x00000001  [15:0] ``E`` (1 to 65535)
0x03     ``DELAY``        RW    0x00000000  [4:0] ``D`` (0 to 31)
0x04     ``GAIN``         RW    0x00000100  [11:0] ``G`` (4.8 unsigned)
0x05     ``PREWINDOW``    RW    0x00000006  [3:0] ``p`` (6 to 10)
0x06     ``THRESHOLD``    RW    0x00007FFF  [15:0] ``T`` (signed)
0x07     ``STATE``        RO    0x00000000  [0] accumulating, [1] readout, [2] bank clear,
                                            [3] settings written since the last commit,
                                            [31:16] extractions started in the accumulation
0x08     ``COMMIT``       WO    0           [0] write 1 to commit the settings, reads as 0
0x10     ``OVERFLOW0``    RC    0           queue overflows, bank 0 (0x10 to 0x17 for banks 0 to 7)
0x18     ``DROPPED``      RC    0           dropped apexes
0x19     ``PEAK_DROPS``   RC    0           peak-list drops
0x1A     ``SKIPPED``      RC    0           skipped extractions
0x1B     ``OUT_DROPS``    RC    0           output words dropped during a link reset
=======  ===============  ====  ==========  ==================================================

``STATE`` bits 0 and 31:16 follow spectrum accumulations only. Bits 31:16 keep
the count through the readout, and read 0 after it and in peak-list mode.

RW registers read back the last value written. A write whose value is outside
the stated range is refused with status 3. The reset threshold 0x7FFF can never
be exceeded, so after a reset no apex is found until ``THRESHOLD`` is lowered
and committed. A write to ``COMMIT`` is answered with status 0 and data 0, and a
write with bit 0 low has no effect.

RC registers are 32-bit saturating counters, cleared by reading them. An event
counted in the same cycle as the clearing read is kept for the next read.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

The six RW registers from ``MODE`` to ``THRESHOLD`` hold the settings as you
write them. The block works from an active copy of them, and a write of 1 to
bit 0 of ``COMMIT`` copies all six into the active copy in one core cycle. Write
every setting that changes, then commit once, and the new values take effect
together. ``STATE`` bit 3 is set by every accepted write to one of the six and
cleared by the commit.

``D``, ``G``, ``p`` and ``T`` are the per-extraction settings. The active values
when a marker word enters the block apply to the whole extraction that it
starts. Until the first marker after a core reset, samples are stitched with
the reset values D = 0 and G = 0x100. ``MODE`` and ``EXTRACTIONS`` are the
accumulation settings. The active
values when the marker word that starts an accumulation enters the block apply
to the whole accumulation (in peak-list mode, every marker starts one), so one
spectrum has one bin width and one count. A commit in the middle of an
accumulation or a readout therefore changes the accumulation settings from the
first marker after the status packet.

A commit whose response has left the block before a marker word enters applies
at that marker. A commit that is in flight while the marker word enters applies
at that marker or at the next one, with all six settings at the same marker.
The active copy changes more than 2 and at most 4 core cycles after the
``link_clk`` edge that takes the data word of the ``COMMIT`` write, the fourth
when the request toggle resolves late. A marker word taken at a ``core_clk``
edge at most 2 core cycles after that edge therefore gets the old settings, and
one taken more than 4 core cycles after it gets the new ones, both for its
extraction and for an accumulation that it starts.

Counters
~~~~~~~~

============================  ===========================================================
Counter                       Counts
============================  ===========================================================
queue overflows (per bank)    spectrum events refused by a full bank queue
dropped apexes                apexes that found no free event slot in their word
peak-list drops               peak words refused by the full peak-list buffer
skipped extractions           extractions started during the end of an accumulation,
                              its readout, or the bank clear after a core reset
output words dropped          words discarded by the core while the link side was in reset
============================  ===========================================================

Apexes outside the spectrum's range, in a skipped extraction, before the first
marker or beyond index 2^20 - 1 are not dropped apexes.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Two apexes for one bin are both added, in sample order, and the saturated
  result is defined by that order. A bin update is seen by the next apex for
  the same bin.
- A configuration write during an extraction or a readout applies as stated
  in "When settings take effect".
- A read of a counter and an increment in the same cycle: see "Counters".
- A read of ``STATE`` and a marker: the read shows a marker word taken by the
  block at least 11 core cycles before the ``link_clk`` edge that takes the
  read's header, and never one taken less than 9 core cycles before it (10
  when the request toggle resolves in time).
- A read of ``SKIPPED`` and a skipped extraction: the read counts it if its
  marker word was taken at least 13 core cycles before the edge that takes the
  read's header. If it was taken less than 11 core cycles before (12 when the
  request toggle resolves in time), the next read counts it.
- Two writes to one register before a commit: the later one is committed.
- A write and a commit: the commit copies the values written before it, and a
  later write waits for the next commit.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the block. Assert both together at power-up.

=================  ========================================================================
Reset              Effect
=================  ========================================================================
``core_rst_n``     Clears the core domain: registers (both copies of the settings),
                   counters, pipelines, queues, the peak-list buffer and the spectrum
                   state. Within 3 ``link_clk`` cycles the link side sees the reset. It
                   then stops taking requests, answers a request in progress with status
                   5, discards the words waiting in the output FIFO and closes an open
                   spectrum packet as stated under Packets. After release, the eight banks
                   are cleared in 1024 cycles (``STATE`` bit 2).
``link_rst_n``     Clears the link domain: the request parser, the response queue and the
                   output stream. Within 3 ``core_clk`` cycles the core sees the reset.
                   The words waiting at the output then are lost, and the later ones
                   are discarded and counted, as stated below. A request that the
                   core has not served by then is dropped, and one that it has served
                   keeps its effect. Neither gets a response. After release the output
                   resumes at the start of the next packet.
=================  ========================================================================

Each domain sees the other's reset only through a synchroniser, and uses it as a
synchronous clear of its own half of every crossing. A reset of one domain
therefore never changes a flip-flop of the other domain asynchronously, and the
running domain's readout, parser and output logic never see a half-cleared
pointer or toggle. The half of a crossing in the domain being reset keeps its
pointers and toggles until the other domain has seen the reset, and only then
clears them. Each half starts again once both domains are out of reset and each
has seen the other leave it.

Each reset must be held low for at least 4 Tl (40 ns) with both clocks running,
which is four cycles of each clock since Tc is below Tl. ``link_out_valid`` is
low while the link domain is in reset. ``link_in_ready`` is low while the link
domain is in reset, and from at most 3 ``link_clk`` cycles after ``core_rst_n``
is asserted until the core is out of reset. A read, or the data word of a
write, taken in that window is answered with status 5. A write whose header was
taken but not its data word waits with ``link_in_ready`` low until the core is
back, and is then served normally. Samples that enter while the core is in
reset are discarded. The core leaves reset at the second rising edge of
``core_clk`` after ``core_rst_n`` rises, so the sample words at those two edges
are discarded too, with any marker that they carry, and the word at the third
edge is the first one taken. The discarded words count as samples from before
the reset, so they add nothing to a baseline or to the low-gain delay line, are
never full-scale in the neighbourhood, and start no extraction with their
marker. After a core reset the block is in peak-list mode with ``T`` at 0x7FFF,
so these first words can act only through the pre-window of a later extraction.
The count holds when ``core_rst_n`` rises more than half a core cycle before
the next rising edge. A release closer to the edge can be taken one edge later
by the reset synchroniser, and the words at the first three edges are then
discarded. After a link reset the first request word is taken at the first edge
at which ``link_in_ready`` is high (see below).

Ready after a reset
~~~~~~~~~~~~~~~~~~~

``link_in_ready`` rises once both halves of the request crossing run again.
Count the rising edges of ``link_clk`` from the first one after a release as
edge 1. A word that you present is taken at edge ``k`` if ``link_in_ready`` is
high at that edge.

After ``link_rst_n`` is released, the link reset synchroniser takes two edges
and the link's up flag rises at the third. The core takes the flag through two
``core_clk`` flops, which lasts more than one and at most two core cycles, and
the echo comes back through two ``link_clk`` flops. After ``core_rst_n`` is
released, the core reset synchroniser and the core's up flag take three
``core_clk`` edges, and the link takes the flag through two ``link_clk`` flops.
A release near an edge can resolve one cycle late in the reset synchroniser,
and so can each flag. That adds up to three link edges after a link release
(the reset synchroniser, the echo and one link edge for the core's extra
cycle) and up to two after a core release.

==========================  =============================  ===================
Release that comes later    ``link_in_ready`` first high   Other domain
==========================  =============================  ===================
``link_rst_n``              edge 6 to 10                   core running
``core_rst_n``              edge 4 to 8                    link running
==========================  =============================  ===================

In every case ``link_in_ready`` is low before edge 6 after the release of
``link_rst_n`` and before edge 4 after the release of ``core_rst_n``. It is
high by edge 12 after the later release, unless a request is then being served.
While the core is held in reset, ``link_in_ready`` stays low however long ago
the link was released.

Link reset and the output
~~~~~~~~~~~~~~~~~~~~~~~~~

When the core sees a link reset, the words that it has written into the output
FIFO (at most 16) and the word held on ``link_out`` are lost and not counted.
From then on, until the link is up again and the packet that was open has
ended, the core discards every output word and counts it in ``OUT_DROPS`` and
in the next status packet. A spectrum packet that is cut goes on at one word a
core cycle into the discard. The loss is exact for a known state of the output.

====================================================  ============  ====================
Output when ``link_rst_n`` falls                      Not counted   ``OUT_DROPS``
====================================================  ============  ====================
empty                                                 0             0
``n`` words waiting (``n`` <= 17), none behind them   ``n``         0
held by ``link_out_ready`` until the FIFO is full     17            words lost - 17
running                                               0 to 17       words lost - 17 to
                                                                    words lost
====================================================  ============  ====================

Status word 6 of a spectrum packet takes its count of dropped words as the
readout writes it, when status word 5 is still one step ahead of the output
gate. If a link reset cuts a packet before its status words, that packet's word
6 counts its own dropped words up to status word 4, and the next status packet
counts status words 5 and 6 of the cut packet (2), plus any words dropped after
them.

A link reset changes no register, and ``STATE`` goes on following the core. An
accumulation in progress continues with its extraction count, and ``STATE``
bit 1 of a cut readout stays set until its last status word has been
discarded. A write whose response you have taken before ``link_rst_n`` falls
keeps its value, and a commit keeps the settings it made active.
