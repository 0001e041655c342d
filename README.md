# Event processor

The event processor is the dual-gain event path of a time-of-flight mass
spectrometer digitizer: a flat hard block in IHP SG13G2 that takes 16 high-gain
and 16 low-gain 12-bit samples on every cycle of a 114 MHz core clock, stitches
them into one 16-bit stream, removes a baseline per extraction, finds the
apexes and measures their area and interpolated position, and either lists the
peaks or co-adds them into an 8,192-bin spectrum held in eight two-port SRAMs.
Results, and the answers to configuration requests, leave on a 64-bit
valid/ready stream on a 100 MHz link clock. The block holds 113,717 cells after
synthesis (148,649 placed, with scan, ties, the clock trees and repair) and ten
SRAM macros in the frozen 4:1 outline of 5050.08 x 1262.52 um (6.376 mm2).

![Routed layout](runs/layout.png)

Release 1.1 is commit 8d206a3. A fresh clone of it with an empty build folder
passed `make ci` in about 48 minutes, built synthesis to GDS and the views,
and `signoff run --release` on that build gives **SIGNOFF PASS** with the
release bars, 30 checks passed (run `release-1.1`, record
`runs/release_1_1.rst`). Release 1.1 repairs the hold of the scan enable, which
release 1.0 missed by 35 ps at the fast corner against the tester's budget,
and adds shift-mode timing models, the kit's extra DRC rules in every whole
sign-off run, and tests of the first access after each reset, of the readout
start with the output held, and of synchronisers that resolve late. Release
1.0 is commit 5e47026 (`runs/release_1_0.rst`).

`make signoff` ran as a whole on a clean checkout of commit a8b4e8e with an
empty build folder (run `signoff-11`, record `runs/signoff_11.rst`): **SIGNOFF
PASS**, 29 checks passed, with the kit's extra DRC rules inside the run, then
every project check, the views and the test chip top passed, in 190 minutes.
That commit takes the core period of the constraints from the grade's
configuration. It rebuilds a synthesized netlist and final DEF byte-identical
to release 1.1's and a GDS identical but for its write dates, so the figures
below hold for the release layout. `runs/signoff.csv` holds that run's
figures. `signoff/pending` lists only the 125 MHz grade's setup. `make ci`,
which now also runs the 125 MHz grade's bench and the bench at three core
periods, passed on a clean clone of commit 1450a0e in 86 minutes.

The block has a second speed grade at 125 MHz (`core_clk` at 8.000 ns) for an
ADC pair at 2.0 GS/s: the same function, outline, pins and layout, with its own
configuration `signoff/event_processor_125.toml`. Both grades share one
constraints file per mode, which takes the core period from the
configuration. The 125 MHz grade is not signed off. The released layout, timed
at 8.000 ns, misses setup by 0.622 ns at 333 `core_clk` ends (run
`grade125-timing-1`, record `runs/baseline_125.rst`), and `signoff/pending`
lists that item. Its closure is the next work. The testbench holds at any core
period from 7.5 to 8.8 ns with clocks that drift against each other, and
passes at 8.771, 8.333 and 8.000 ns, plain and with late synchronisers.

The table gives each target against the measured figure, with the commit and
run that made it.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed; whole `make signoff` with the kit's extra DRC rules, SIGNOFF PASS, 29 checks, and every project check, in 190 minutes | 8d206a3, `release-1.1`; a8b4e8e, `signoff-11` |
| Core and link clock setup, slow corner with OCV and 3% uncertainty | 114 MHz (8.771 ns) and 100 MHz, slack >= 0 | +0.125 ns, worst of both clocks | 8d206a3, `release-1.1` |
| Hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.082 ns | 8d206a3, `release-1.1` |
| Scan shift at 25 MHz | slack >= 0 in mode shift | +24.7 ns setup, +0.082 ns hold; all 34 chains shift in simulation; `scan_en` hold +0.210 ns at the fast corner in the test chip top | 8d206a3, `release-1.1`, `make ci`, `make chip-top` |
| Outline | 4:1, long edges north and south, <= 7 mm2 with SRAMs, frozen at <= 6,410,000 um2 | 5050.08 x 1262.52 um, 6,375,827 um2 | 8d206a3, `release-1.1` |
| Utilization at RTL freeze | 56% | 56.01% (2,157,617 um2 of synthesized cells over the core less the macros) | 8d206a3, `make check` in `make ci` |
| Region densities as placed | at most the densest placement that routed | south 71.8%, pair channels 64.7 to 66.2%, centre 72.9% | 8d206a3, `make check` in `make ci` |
| Pins | ADC side and core clock south, link side and link clock north | 457 pins south, 105 north, none east or west | 8d206a3, views of `release-1.1` |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left free | signals Metal2 to Metal5; Metal1 rails, Metal5 and TopMetal1 straps; no TopMetal2 | 8d206a3, `release-1.1` |
| Static IR drop | 3% per rail | 0.13% (1.50 mV), fed at the chip's TopMetal2 crossings | 8d206a3, `release-1.1` |
| Sustained spectrum workload, one apex per eight samples | >= 0.125 apexes a sample, 0 queue overflows, 0 dropped apexes | 0.125, 0, 0 | 8d206a3, `release-1.1` bench `+test=workload` |
| Global route overflow | 0 | 0 | 8d206a3, `make check-route` in `make ci` |
| Router DRC, kit DRC, LVS | clean | 0 router markers; DRC main rules clean; extra rules clean (0 markers); LVS clean | 8d206a3, `release-1.1`; a8b4e8e, `signoff-11` |
| 125 MHz grade: core clock setup, slow corner with OCV and 3% uncertainty | 125 MHz (8.000 ns), slack >= 0 | -0.622 ns, 333 ends, -37.62 ns in all; open, listed in `signoff/pending` | layout of a8b4e8e (identical to release 1.1's), `grade125-timing-1` |
| Testbench at both grades | every run passes at any core period from 7.5 to 8.8 ns | 72 of 72 runs at 8.771, 8.333 and 8.000 ns, plain and late, and both phase-search trials fail as they must; sign-off's bench passes in both configurations (16 of 16 items each) | 9782b4e, `bench-periods-1`, `bench-125-1`, `bench-114-1` |

Open items: none of the 114 MHz targets. Setup closes there with 125 ps to
spare at the slow corner, and `runs/paths_power.rst` gives the worst paths,
hold cells, clock trees and power of this layout. At 125 MHz the setup target
is open (`signoff/pending`): `runs/baseline_125.rst` gives the short ends by
class and capture unit (bank reads into `bank_update` 167, stitch lanes 92,
bank queues 48, the rest 26), what each class needs and the fix planned for
it.

Limits of the verification, as run:

- Coverage is 99.8% of lines and 99.2% of branches; the mutant check catches
  30 of 30 and 20 of 20 (`release-1.1`), and the same with the drifting-clock
  bench (99.82% and 99.15%, run `bench-final-1`, commit 74e57c7). Sign-off's
  bench runs take 24 s together at either grade (`bench-114-1`, `bench-125-1`).
- The peak-list drops are checked word by word when the buffer fills into a
  held output; with the output running, drops are checked as a total. The 18
  words kept past the buffer in an empty held output are checked for order and
  count, not position.
- `OUT_DROPS` after a link reset with the output running can only be bounded,
  since the FIFO's fill cannot be seen at the ports. After a link reset the
  bench checks which output word comes first and the exact losses, but the
  interface gives no bound for when `link_out_valid` first rises.
- Latency, marker, readout-start and `link_in_ready` bounds are checked in RTL
  simulation twice: as written, and in a second testbench build
  (`EP_LATE_SYNC`, an extra bench that sign-off's coverage check runs in
  `make ci`, and a second loop of `make bench-sim`; a release run leaves extra
  benches out) in which
  a change that reaches a synchroniser in the second half of the cycle before
  an edge resolves one cycle late at random, reset synchronisers included. The
  bounds of `doc/interface.rst` allow one late cycle at each synchroniser on a
  path. The upper ends that need every synchroniser of a path late at once (9
  link edges for a response, edge 10 after a link release, edge 8 after a core
  release) are derived and not reached: the late build reaches 8, 9 and 7
  (`runs/late_sync.rst`). The half-cycle window is the model's own
  abstraction. Sign-off's mutant check reads netlists without the late model,
  so the late build adds no mutant kills, and its gate-level check does not
  run it.
- The bench's clocks wander about their nominal edges along a fixed pair of
  slow sines (core period within 0.5% of nominal, link within 0.4%), the same
  in every run and seed, so that every phase relation between them occurs at
  any core period; they are not a random walk. Each phase search has its own
  bound and failure message, and the sweeps reach 16 of 16 phase bins at each
  period tested. The count of spectrum words among which one idle link cycle
  is allowed, K = floor(Tl / (Tl - Tc)) + 1, is taken from the periods at a
  packet's first word; at 8.000 ns Tl / (Tl - Tc) is exactly 5, so the drift
  moves K between 5 and 6 from packet to packet. Sign-off's bench check runs
  the plain bench at the configuration's period; the late-synchroniser runs
  at the three periods come from `make bench-periods`. The scan-shift bench
  takes the period but shifts at the tester's 40 ns in both grades.
- The first access after each reset is tested at the minimum reset length for
  each reset alone, both together and both orders: the sample words at the
  first three core edges (markers and apexes), the first request word and the
  first output word. The core is released more than half a core cycle before
  an edge, where the interface fixes the count of discarded words. An apex in
  those first words can only act through a later extraction's pre-window,
  since the threshold resets to 0x7FFF, and a marker there cannot meet
  spectrum mode, which resets to peak-list mode; the low-gain delay line's
  part of the discard rule is not exercised.
- The readout start is timed with `link_out_ready` held high, held low and
  raised at seven points from before to 300 edges after the word's own edge,
  and toggling in a fixed and a seeded random pattern.
- The kit's extra DRC rules ran inside the whole sign-off run `signoff-11`
  on a rebuild identical to this layout (clean), and before that with
  `signoff run --only drc` on release 1.0's layout (`drc-extra-1`) and on this
  one (`drc-extra-2`, `runs/drc_extra.rst`). The kit's density rules are not
  run: the block has filler cells but no metal or active fill, which the chip
  adds.
- The test chip top (`make chip-top`) checks connectivity and TM2.bR with its
  own geometry and routes on ideal top wires; the kit's DRC deck is not run on
  it. It compares the functional and the shift models with the routed block
  at both corners and holds the scan enable's own slack in the block to zero
  or more. Capture with `test_mode` high and `scan_en` low has no timing model,
  and no sign-off mode times it.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the sign-off command `signoff`, which judges
the design. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the grades' agreement, sign-off's lock, design, bench, coverage and mutant checks (and the 125 MHz grade's lock, design and bench), the bench at three core periods, the flow at full size through detailed routing and its ECO, the early constraint check, the floorplan and routed-design checks, and the project's equivalence, scan shift, reset-state, reset-domain, dangling-cell, mutant-proof and threshold-proof checks |
| `make synth` | synthesis of the full block |
| `make check` | the floorplan and scan targets on the placed design: utilization at freeze from the synthesized netlist, region densities, keep-outs, pins, chains |
| `make congestion-map` | a picture of the global route's demand (`runs/congestion.png`) |
| `make place` | floorplan, grid, scan swap, placement and scan stitching |
| `make route` | clock trees, global and detailed routing |
| `make wires` | the routed design extracted and timed as sign-off does it, and repaired on those wires |
| `make reset-domains` | every asynchronous clear traced to its own clock domain, in the synthesized and routed netlists |
| `make dangling` | no cell of the synthesized netlist whose outputs drive nothing |
| `make mutant-proofs` | patched copies of the accumulation control proved against the RTL from reset |
| `make correct-proofs` | the corrector's threshold test proved equal to its compare after the saturation, and a copy without the case of a threshold of 0x7fff shown to differ |
| `make gds` | fill and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners in functional mode and in scan shift, netlist, SPEF, the SDC of each grade and pin order |
| `make bench-sim` | every bench run in the team's four-state simulator, then again with synchronisers that resolve late |
| `make chip-top` | the hand-off views read by a test chip top: supply straps, a routed net to each edge, the abstract against the GDS and DEF, the models against the block's own port timing in functional mode and in scan shift |
| `make signoff` | the whole sign-off run on the routed block, with the kit's extra DRC rules, then the project's checks, the views and the test chip top |
| `make timing-record` | the worst paths, hold cells, clock trees and power of a signed-off build (give `BUILD` and `SIGNOFF_DIR`), timed on sign-off's extraction (`runs/paths_power.rst`); with `RECORD_CONFIG=signoff/event_processor_125.toml`, at the 125 MHz grade's period, by class and capture unit (`runs/baseline_125.rst`) |
| `make grades` | each grade's configuration, design description and locked limit agree on the core period, and `design_125.json` is as `make grade-design` writes it from `design.json` |
| `make bench-periods` | every bench run at 8.771, 8.333 and 8.000 ns, plain and with synchronisers that resolve late, and the phase searches asked for phases that cannot occur |
| `make same-layout REFERENCE=<build>/flow` | this build's final DEF byte for byte and GDS record by record (write dates left out) against another build's |

The layout is built to the core period of the configuration that
`FLOW_CONFIG` names (`signoff/event_processor.toml`, 114 MHz, unless you give
another); the Makefile exports it as `CORE_PERIOD_NS` to synthesis, layout,
views and bench runs, and the stage stamps carry it.

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets,
  with every timing bound as a formula of the two clock periods and its
  figures at both grades.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something.
