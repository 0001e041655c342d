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
`runs/release_1_1.rst`). The test chip top passes on its views. `make signoff`
was not run as a whole on that checkout, since its sign-off run with the kit's
extra DRC rules takes about three hours; its other parts ran there. The final
DEF is byte-identical to that of the whole sign-off run `signoff-10` (commit
4a6f60e), which also passed, and the kit's extra DRC rules pass on that layout
(`drc-extra-2`). Release 1.1 repairs the hold of the scan enable, which release 1.0 missed by 35 ps at
the fast corner against the tester's budget, and adds shift-mode timing models,
the kit's extra DRC rules in every whole sign-off run, and tests of the first
access after each reset, of the readout start with the output held, and of
synchronisers that resolve late. Release 1.0 is commit 5e47026
(`runs/release_1_0.rst`). `signoff/pending` is empty.

The table gives each target against the measured figure, with the commit and
run that made it.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed | 8d206a3, `release-1.1` |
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
| Router DRC, kit DRC, LVS | clean | 0 router markers; DRC main rules clean; extra rules clean (`drc-extra-2`, 0 markers); LVS clean | 8d206a3, `release-1.1`; 4a6f60e, `drc-extra-2` |

Open items: none of the targets. Setup closes with 125 ps to spare at the slow
corner. `runs/paths_power.rst` gives the worst paths, hold cells, clock trees
and power of this layout.

Limits of the verification, as run:

- Coverage is 99.8% of lines and 99.2% of branches; the mutant check catches
  30 of 30 and 20 of 20 (`release-1.1`).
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
- The kit's extra DRC rules ran with `signoff run --only drc`, on release
  1.0's layout (`drc-extra-1`, clean, 2 h 57 min) and on this layout
  (`drc-extra-2`, clean, 2 h 55 min), not inside a whole sign-off
  run of the release checkout (`runs/drc_extra.rst`). The kit's density
  rules are not run: the block has filler cells but no metal or active fill,
  which the chip adds.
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
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing and its ECO, the early constraint check, the floorplan and routed-design checks, and the project's equivalence, scan shift, reset-state, reset-domain, dangling-cell and mutant-proof checks |
| `make synth` | synthesis of the full block |
| `make check` | the floorplan and scan targets on the placed design: utilization at freeze from the synthesized netlist, region densities, keep-outs, pins, chains |
| `make congestion-map` | a picture of the global route's demand (`runs/congestion.png`) |
| `make place` | floorplan, grid, scan swap, placement and scan stitching |
| `make route` | clock trees, global and detailed routing |
| `make wires` | the routed design extracted and timed as sign-off does it, and repaired on those wires |
| `make reset-domains` | every asynchronous clear traced to its own clock domain, in the synthesized and routed netlists |
| `make dangling` | no cell of the synthesized netlist whose outputs drive nothing |
| `make mutant-proofs` | patched copies of the accumulation control proved against the RTL from reset |
| `make gds` | fill and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners in functional mode and in scan shift, netlist, SPEF, SDC and pin order |
| `make bench-sim` | every bench run in the team's four-state simulator, then again with synchronisers that resolve late |
| `make chip-top` | the hand-off views read by a test chip top: supply straps, a routed net to each edge, the abstract against the GDS and DEF, the models against the block's own port timing in functional mode and in scan shift |
| `make signoff` | the whole sign-off run on the routed block, with the kit's extra DRC rules, then the project's checks, the views and the test chip top |
| `make timing-record` | the worst paths, hold cells, clock trees and power of a signed-off build (give `BUILD` and `SIGNOFF_DIR`), timed on sign-off's extraction (`runs/paths_power.rst`) |

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something.
