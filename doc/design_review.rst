Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
fixed in the plan and carried into the specification ("Event processor
interface" and the block specification). The last column names the bench run
or flow run that covers it. Every bench run named below passes on the RTL
(sign-off bench check, run ``signoff-9``, commit 5e47026). A finding whose run does not pass yet
is marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The marker that ends the E-th extraction started a co-added extraction.
       At W = 1, E = 4 and a marker every 400 words, the spectrum held five
       extractions. At W = 16 the sweep overtook the events and split
       extraction 5 over two spectra. Update and sweep also contended for the
       bank ports.
     - high
     - The accumulation ends at the earlier of that marker and the E-th
       extraction's sample 8192W + 3 passing detection. Later markers start
       skipped extractions until the status packet has been written, slots
       drop their events, and the sweep waits until the last event has
       retired.
     - bench ``+test=spectrum`` (marker period below 8192W at W = 1 and
       W = 16, checked against the model)
   * - R2
     - A fraction sign taken from the numerator alone sent the window
       (100, 1000, 99) at i = 10 to bin 9, although ``f = 0``.
     - high
     - The lane's early test is exactly ``f < 0``:
       ``c[n+1] < c[n-1]`` and ``128 |c[n+1] - c[n-1]| >= 2c[n] - c[n-1] - c[n+1]``.
     - bench ``+test=fraction`` (that window, and fractions of 0, -1 and +1
       at bin edges)
   * - R3
     - Eight apexes in one word reached a single-port peak-list macro at
       cycle 28, past the 22-cycle bound.
     - medium
     - The peak-list buffer is one FIFO with a flop head that takes up to
       SLOTS words a cycle and the two macros as its body. An event is
       buffered when written to the head, where the age assertion stands.
     - RTL age assertion at the head write (age 19 cycles) and at every bank
       queue write (age 18), exercised by ``+test=peaks`` (eight apexes in one
       word) and every spectrum run
   * - R4
     - One 64-bit status word could not hold twelve counters, and a
       clear-on-read register emptied the next status word.
     - medium
     - A seven-word status trailer with 32-bit saturating per-spectrum
       counts, captured and cleared at each readout, and separate cumulative
       register counters cleared only by reading them.
     - bench ``+test=registers`` (reads mid-accumulation, then the next
       status packet)
   * - R5
     - A single running sum gave a baseline about a sixteenth of the true
       mean after p changed from 6 to 10 at a marker.
     - medium
     - The last 64 word sums and running sums over 4, 8, 16, 32 and 64 words
       are kept, and the new p selects one.
     - bench ``+test=settings`` (p, D and G changed between consecutive
       markers)
   * - R6
     - A reset of one domain left the other half of each crossing as it was:
       stale FIFO words after a link reset, a repeated clear-on-read after a
       core reset, a partial spectrum after a link reset at word 2000.
     - high
     - Either reset resets both halves of every crossing through a
       synchroniser into the other domain, and each half is released after
       the other. Output resumes at a packet boundary after a link reset, and
       a core reset closes an open packet with a truncated status trailer.
     - bench ``+test=resets`` and ``+test=reset_sweep`` (each reset alone in
       mid-traffic, both together, at the 40 ns minimum, from a random start
       state, and an access in the first cycle after each)
   * - R7
     - Accumulation settings could change mid-spectrum (W = 16 written after
       50 of 100 extractions), and an equality test never matched a lowered E.
     - medium
     - Mode, w and E are taken at the first marker of an accumulation, and
       the count is compared with greater or equal.
     - bench ``+test=settings`` (mode, w and E written mid-accumulation and
       mid-readout)
   * - R8
     - The south band held about 1.85 of 2.2 mm2 of cells at 68% (80% after
       the tree), with the north at 30%.
     - high
     - The queues moved into the bank pair channels, each region has an area
       budget with no region above 60% at freeze, and the queue depth was
       sized by simulation.
     - placement run with the region densities printed by the placement
       script and zero global-route overflow. The 60% budget was withdrawn
       at the frozen outline (F1 to F4 below). In run ``outline-5`` the south
       band is at 71.8%, the pair channels at 64.7 to 66.2% and the centre at
       72.9% as placed, global routing ends with zero overflow and detailed
       routing with no marker (``runs/frozen_outline.rst``).
   * - R9
     - The landscape fallback floorplan left a 300 um south band, 1.5 mm2 for
       about 1.85 mm2 of logic.
     - medium
     - Upright banks are proven on a one-pair trial before the flow is built
       on them. The fallback needs its own region budget before it is taken.
     - one-pair trial route (``runs/pair_trial.rst``): both rotated banks
       routed with no router marker and their Metal4 supply pins joined
       through TopMetal1, so the fallback was not needed
   * - R10
     - A 120 um channel put two banks' port logic at 76% density while
       routing 760 macro pins.
     - medium
     - Channels of about 200 um and a centre region of about 850 um.
     - the placement and global-route runs (``runs/floorplan_channels.rst``):
       with the peak-list macros upright as well, the pair channels are
       356 um wide and the centre channel 252 um, and global routing ends with
       zero overflow
   * - R11
     - Apexes at 1, 8, 19, 26, 37, 44, 55 and 62 of every 64 samples all map
       to one bank at W = 1 and overflow any queue at the target mean rate.
     - medium
     - The sustained target uses a specified random generator. The periodic
       pattern is a stated limit of the bank map, tested with its overflow
       count compared exactly.
     - bench ``+test=workload`` and ``+test=banks``
   * - R12
     - The two-field map sent a fixed spacing of 64/7 samples entirely to
       bank 0 at W = 1, 1.75 events a cycle into a bank that retires one.
     - medium
     - The bank is ``b[2:0] ^ b[5:3] ^ b[8:6] ^ b[11:9]``. The specification
       lists the spacings swept and their backlog.
     - bench ``+test=banks`` (spacings 64/7 and 73/8 at W = 1) and the
       queue-depth sweep in the specification

Second review
-------------

A second review of the plan, again from the requirements and the plan alone,
gave four more cases. Each is entered below with the test or run that shows
it on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Either reset cleared both halves of every crossing at once, through a
       reset synchroniser that asserts asynchronously. A link reset just
       before a core edge cleared the core's FIFO pointer, toggles and
       ``output_gate`` flag while the readout ran on them, and a core reset
       did the same to ``output_arbiter`` and ``link_in_ready``. Zero-delay
       simulation and timing analysis do not show it.
     - high
     - Each domain sees the other's reset only through a synchroniser and
       clears its crossing halves synchronously. The half of the domain
       being reset keeps its pointers until the echo shows that the other
       side has stopped, and its up flag rises only after it was cleared.
     - ``make reset-domains`` (114 asynchronous pins driven from the other
       domain on the previous netlist, none now), sign-off ``crossings``,
       bench ``+test=resets`` and ``+test=reset_sweep`` (each reset alone at
       16 cycles and phases during a readout with a read in flight)
   * - R14
     - The peak-list head passed one word a cycle to the body, so a burst at
       one apex per eight samples (two words a cycle) filled the 16-word
       head in about 18 cycles while the body held a handful of words.
     - medium
     - The head passes up to two words a cycle, one into each macro, ahead
       of reads. The interface states the burst that is held without loss:
       at most ``2n + 14`` words in every run of ``n`` cycles.
     - bench ``+test=peaks`` (a burst at the bound and one word over it,
       checked by position; two words a cycle held for 512 cycles)
   * - R15
     - ``D``, ``G``, ``p`` and ``T`` take 36 bits and cross one write at a
       time, so a marker between two writes gave a whole extraction a new
       gain and the old threshold. ``w`` and ``E`` could split the same way.
     - medium
     - Writes go to a written set, and a ``COMMIT`` write copies all six
       settings to the active set in one cycle. Both groups are latched from
       the active set with the marker as it enters. ``STATE`` bit 3 shows
       settings not yet committed.
     - bench ``+test=commit`` (a marker at every cycle around a commit in
       flight takes all old or all new settings)
   * - R16
     - A core reset with a register request outstanding left the parser
       waiting for an answer that never came, or let it take the cleared
       answer as valid.
     - medium
     - Already in the plan's specification: the link side answers the
       request in progress once with status 5 and returns to idle. A write
       whose data word has not arrived waits for the core and is served.
     - bench ``+test=resets`` (a read and a write reset at 24 offsets after
       their launch, and requests taken in the cycles after the reset)

Review of the floorplan at RTL freeze
-------------------------------------

The outline at 56% utilization changed the floorplan, so the revised plan was
reviewed again from the requirements and the plan alone, for budget failures.
The findings were found by reading and arithmetic. Each is entered below with
the run or check that shows it on the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The shrunk core leaves about 1,464 um for four pair channels and the
       centre channel, against 1,676 um in the first pass. With the first
       pass's cell mix the pair channels would sit at 85.5% and the south
       band at 75%, against the 72% at which they first routed.
     - high
     - Synthesis buffers are removed before placement, nearby tied pins
       share a tie (17,147 ties down to 4,341), edges without pins abut with
       1.92 um keep-outs (1,545 um for the channels), and each pair's fence
       takes a strip of the south band below it.
     - run ``outline-5``: pair channels 64.7 to 66.2%, south band 71.8%,
       centre 72.9%, zero global-route overflow, no router marker; sign-off
       ``signoff-9`` passes with setup +0.015 ns and hold +0.074 ns
       (``runs/frozen_outline.rst``, ``runs/signoff_9.rst``)
   * - F2
     - The plan's 5.05 x 1.26 mm die was not 4:1 on the row grid, and the
       exact 56% die lay within the rounding of the quoted 2.16 mm2.
     - medium
     - The die is 334 rows by a whole number of sites, 5050.08 x 1262.52 um
       (exactly 4:1, 6.376 mm2). The synthesized area is read to the square
       micron (2,157,617 um2), and the core margins set 56.01%.
     - ``make check`` (utilization from the synthesized netlist, die area)
       and sign-off's ``die_area_um2`` goal
   * - F3
     - The plan's floorplan section still gave 200 um channels, an 850 um
       centre and a 540 um band, which at this die would need 101% of a pair
       channel's rows.
     - medium
     - The specification gives the frozen arrangement: 328 um pair channels,
       a 226 um centre, a 560 um band under the banks and 461 um under the
       peak-list macros.
     - the floorplan log of run ``outline-5`` and the specification's
       "Macro row" and "South band"
   * - F4
     - 56% cannot be checked on the placed design, which reads about 70% of
       the rows and would need a die over 7.1 mm2 at 56%.
     - medium
     - Utilization is taken on the synthesized netlist before scan. Each
       region's placed density is held to the densest placement that routed
       with zero overflow.
     - ``make check`` in CI, which fails on a region over its limit in
       ``flow/region_limits.tcl`` and is seen to fail with limits of 50%
