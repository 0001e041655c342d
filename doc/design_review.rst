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

Review of the 125 MHz speed grade
---------------------------------

The second speed grade keeps the block and its layout and shortens the core
period to 8.000 ns, so the plan for it was reviewed against the released
layout, its timing record and the interface. The findings were found by
reading and arithmetic. Each is entered below with the test or run that
covers it. The closure runs are recorded in ``runs/closure_125.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Both ports of a bank macro share one clock net (``A_CLK`` and
       ``B_CLK`` of ``bank_sram``), so the earlier clock that the read needs
       moves the write as well. The bank write has +0.689 ns at 8.771 ns,
       about -0.06 ns at 8.000 ns before the change and about -0.31 ns after
       it.
     - high
     - ``B_CLK`` gets an earlier branch of its own: the clock-tree stage
       moves it up the tree until it leads its read registers by 0.95 ns,
       and ``A_CLK`` gets a buffer of its own. The RTL and the readout start
       do not change.
     - Setup of the bank read and write ends at 8.000 ns, side by side in
       ``runs/baseline_125.rst`` and ``runs/closure_125.rst`` (runs
       ``split125-1`` to ``cand-2``). Closed by the whole sign-off run of
       the 125 MHz configuration on ``cand-2`` (``signoff-12``: setup
       +0.061 ns, bank reads +0.406 ns and writes +0.123 ns at worst). The
       bench's bin-update and readout runs (``+test=banks,readout_held``,
       ``+test=spectrum,markers``) are unchanged and pass.
   * - S2
     - Scaling the low-gain samples by ``G`` before the delay is not exact
       when the gain changes. With ``D`` = 31 and ``G`` going from 0x100 to
       0x200 at a marker on word t, samples 16t to 16t+30 take low-gain
       samples from words t-2 and t-1 and must be scaled by 2.0. Scaled at
       entry they get 1.0, so a replaced sample reads 1000 where 2000 is due.
     - high
     - Scaling at entry is struck. The multiply stays after the delay, and
       the register that is moved to shorten the path takes the gain with
       it.
     - A bench case that changes ``G`` at a marker with ``D`` = 31 and
       full-scale codes within the next 31 samples, checked against the
       model: ``+test=settings`` (G from 0x100 to 0x200 at the marker on
       word t, five full-scale codes from 16t+2 to 16t+30), passing at
       8.771, 8.333 and 8.000 ns, plain and late, on the RTL before the move
       (``bench-periods-1``) and after it (``bench-periods-2``). Closed by
       ``bench-sim-125`` and ``bench-sim-114``, the four-state runs of the
       final RTL at 8.000 and 8.771 ns, plain and late, in which the
       assertions on the per-lane gain and delay copies hold.
   * - S3
     - At 8.000 ns every ``core_clk`` end with less than +0.747 ns at
       8.771 ns fails. The released layout timed at 8.000 ns has 333 such
       ends in ten capture units (``bank_update`` 167, ``stitch_lane`` 92,
       ``bank_queue`` 48, the rest 26), worst -0.622 ns. The bank queues
       fall to -0.386 ns, and the event slots, ``apex_detect``, ``readout`` and
       ``lane_correct`` are short too. Only about 0.15 ns of
       the worst path's 0.526 ns of derate is in its clock paths, so most of
       it goes with the data path and not with the clock tree.
     - high
     - Each class is fixed at its cause (listed below), and the clock tree is
       budgeted at about 0.1 ns.
     - ``runs/baseline_125.rst`` (the released layout timed at 8.000 ns by
       class), then the closure runs of ``runs/closure_125.rst``. Closed by
       ``signoff-12`` (slack 39 of 39 items, +0.061 ns, no failing end) and,
       at 114 MHz on the same layout, ``rec114`` (+0.808 ns).
   * - S4
     - A copy of the reset synchroniser's last stage in each region would put
       the 6.65 ns of buffered reset wire into the settling time of the first
       flop, which can go metastable. The regions could also be released a
       cycle apart, against the rule for discarded words under "Resets" in
       the interface.
     - medium
     - One synchroniser stays. If recovery falls short, a balanced buffer
       tree is built from ``held``.
     - Recovery at 8.000 ns: +0.057 ns from ``u_core_reset.held`` at the
       slow corner on the released layout (``grade125-timing-1``), and
       +1.330 ns on the layout built to 8.000 ns (``split125-1``) and
       +1.518 ns on ``cand-2``, with one synchroniser and no buffer tree
       added. Closed by ``signoff-12``, whose slack and crossings checks
       pass at 8.000 ns. The bench's first-access reset
       runs (``+test=resets,reset_access``) pass at 8.000 ns, plain and late
       (``bench-periods-1``, ``bench-periods-2``).
   * - S5
     - A testbench valid up to 9.0 ns would contradict the interface. The
       idle link cycle is allowed only among the first nine spectrum words,
       because nine core cycles gain more than a link cycle at 8.771 ns.
       That fails above about 8.89 ns, so a correct design would fail the
       late-sync bench at 9.0 ns.
     - medium
     - The testbench is valid from 7.5 to 8.8 ns, and its windows are
       computed from both periods by the interface's formulas.
     - The bench at 8.771, 8.333 and 8.000 ns, plain and with late
       synchronisers (``make bench-periods``, run ``bench-periods-1``: 72 of
       72), and sign-off's bench runs of both configurations (``bench-114-1``,
       ``bench-125-1``), all passing; ``runs/bench_grades.rst``. Closed on
       the final RTL by ``bench-periods-2`` (72 of 72) and by the bench
       checks of ``signoff-12`` and ``rec114`` (16 of 16 items each).

The classes of S3 and the fix planned for each:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Class
     - Fix
   * - bank read (``B_CLK`` to ``bin_read``)
     - an earlier clock for the bank macros' read port, on a branch of its
       own, or with the write registered beside each macro (S1)
   * - settings bits into the 16 stitch lanes
     - a copy of the settings bits for each lane group
   * - low-gain delay into the stitch multiply
     - a register moved within the path, with the gain moved with it, and
       the multiply kept after the delay (S2)
   * - writes to the peak-list macros
     - a copy of the pointer beside the macros, and their clock set between
       read and write
   * - bank queues
     - the bank decode ahead of the ``channel_event`` registers, and those
       registers duplicated in each pair channel
   * - reset recovery
     - one synchroniser, with a balanced buffer tree from ``held`` if needed
       (S4)
   * - clock tree
     - budgeted at about 0.1 ns

No fix above is aimed at the short ends of the event slots, ``apex_detect``,
``readout``, ``lane_correct`` and ``compact``. The baseline names a cause for
each, and each needs a fix of its own: logic depth in the event slots
(0.27 ns short) and ``lane_correct`` (0.15 ns), placement in ``apex_detect``
(0.21 ns, a path of 1.7 mm) and ``readout`` (0.17 ns, 3.3 mm), and drive in
``compact`` (0.08 ns, one flag through 27 buffers). The baseline also shows
that an earlier ``B_CLK`` branch alone leaves the write of bank 4 0.058 ns
short, and that the read of peak-list macro 0 has only +0.169 ns to give to
a later clock, so the pointer copy must gain the rest of its 0.37 ns.

In the closure (``runs/closure_125.rst``) the event slots got a carry-save
window sum and ``lane_correct`` a threshold test beside the saturation, both
at their logic-depth cause. ``apex_detect``, ``readout`` and ``compact``
passed once the layout was built to 8.000 ns, where placement and repair aim
at that period. The peak-list macros got a registered write entry each and a
write clock buffer, and the bank writes a write clock buffer of their own
beside the earlier read clock.

These points of the plan were checked and found sound:

- The bank read needs its macro clock at least 0.39 ns ahead of the
  ``bin_read`` register at 8.000 ns, against a skew of 0.204 ns on its worst
  end in the released layout.
- The copies of the settings bits sit on the marker's port path, which keeps
  at least +0.40 ns at 8.000 ns.
- The peak-list macro read (6.3 to 6.7 ns) leaves room to move the macros'
  clock later.
- The crossing bound keeps about +1.71 ns at 8.000 ns.
- Hold does not move with the period.
- The depths of the bank queues and of the peak-list head and body, and the
  22-cycle bound, are counted in core cycles.
- The output FIFO is refilled at 125 MHz and drained at 100 MHz, so it still
  runs ahead of the link.
- The commit and read windows are counts of core cycles.
- A reset of 40 ns is five core cycles at 8.000 ns.
- Scan shift is unchanged.
- Static IR drop near 0.14% and power near 175 mW at 125 MHz, both estimates
  and not runs.
- The die stays under its goal, since the outline does not change.
