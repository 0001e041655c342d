# Event processor

The event processor is the dual-gain event path of a time-of-flight mass
spectrometer digitizer: a flat hard block in IHP SG13G2 that takes 16 high-gain
and 16 low-gain 12-bit samples on every cycle of a 114 MHz core clock, stitches
them into one 16-bit stream, removes a baseline per extraction, finds the
apexes and measures their area and interpolated position, and either lists the
peaks or co-adds them into an 8,192-bin spectrum held in eight two-port SRAMs.
Results, and the answers to configuration requests, leave on a 64-bit
valid/ready stream on a 100 MHz link clock. The block holds 113,717 cells after
synthesis (about 145,000 placed, with scan, ties and repair) and ten SRAM
macros in the frozen 4:1 outline of 5050.08 x 1262.52 um (6.376 mm2).

![Routed layout](runs/layout.png)

The block is signed off in its frozen outline. The whole sign-off run
`signoff-9` rebuilt commit 5e47026 from a clean checkout and gives **SIGNOFF
PASS** (record `runs/signoff_9.rst`), and the project's own checks pass after
it: equivalence of the synthesized and the routed netlist with the RTL, the
scan shift through all 34 chains, the four-state reset check on RTL and
netlist, the reset-domain check and the views' check. The test chip top
(`make chip-top`) passes on those views with commit c30b4fc, which writes the
timing models with the reset pins untimed. The scan shift models, added after
release 1.0, pass the same check on those views. `signoff/pending` is empty.
Release 1.0 is commit 5e47026: `signoff run --release` on the same clean
checkout gives **SIGNOFF PASS** with the release bars, 30 checks including the
record (`runs/release_1_0.rst`).
The table gives each target against the measured figure, with the commit and
run that made it.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, extra DRC rules not run | 5e47026, `signoff-9` |
| Core and link clock setup, slow corner with OCV and 3% uncertainty | 114 MHz (8.771 ns) and 100 MHz, slack >= 0 | +0.015 ns, worst of both clocks | 5e47026, `signoff-9` |
| Hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.074 ns | 5e47026, `signoff-9` |
| Scan shift at 25 MHz | slack >= 0 in mode shift | +24.7 ns setup, +0.074 ns hold; all 34 chains shift in simulation | 5e47026, `signoff-9` |
| Outline | 4:1, long edges north and south, <= 7 mm2 with SRAMs, frozen at <= 6,410,000 um2 | 5050.08 x 1262.52 um, 6,375,827 um2 | 5e47026, `signoff-9` |
| Utilization at RTL freeze | 56% | 56.01% (2,157,617 um2 of synthesized cells over the core less the macros) | 0f53e89, `make check` |
| Region densities as placed | at most the densest placement that routed | south 71.8%, pair channels 64.7 to 66.2%, centre 72.9% | 0f53e89, `outline-5` |
| Pins | ADC side and core clock south, link side and link clock north | 457 pins south, 105 north, none east or west | 5e47026, `signoff-9` views |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left free | signals Metal2 to Metal5; Metal1 rails, Metal5 and TopMetal1 straps; no TopMetal2 | 5e47026, `signoff-9` |
| Static IR drop | 3% per rail | 0.13%, fed at the chip's TopMetal2 crossings | 5e47026, `signoff-9` |
| Sustained spectrum workload, one apex per eight samples | >= 0.125 apexes a sample, 0 queue overflows, 0 dropped apexes | 0.125, 0, 0 | 5e47026, `signoff-9` bench `+test=workload` |
| Global route overflow | 0 | 0 | 0f53e89, `outline-5` |
| Router DRC, kit DRC, LVS | clean | 0 markers, DRC clean (main rules), LVS clean | 5e47026, `signoff-9` |

Open items: none of the targets. Setup closes with 15 ps to spare at the slow
corner, so a layout change is likely to need the wires stage's repair again.

Limits of the verification, as run:

- Coverage is 99.8% of lines and 99.2% of branches; the mutant check catches
  30 of 30 and 20 of 20 (`signoff-9`).
- The peak-list drops are checked word by word when the buffer fills into a
  held output; with the output running, drops are checked as a total. The 18
  words kept past the buffer in an empty held output are checked for order and
  count, not position.
- `OUT_DROPS` after a link reset with the output running can only be bounded,
  since the FIFO's fill cannot be seen at the ports. The exact windows of
  `link_in_ready` after a release are checked in the directed sweeps; other
  resets check only the lower bounds and the 12-edge limit.
- The readout start is timed with `link_out_ready` high only. Latency, marker
  and `link_in_ready` bounds are checked in RTL simulation twice: as written,
  and in a second testbench build (`EP_LATE_SYNC`) in which a change that
  reaches a synchroniser in the second half of the cycle before an edge
  resolves one cycle late at random. The bounds of `doc/interface.rst` allow
  one late cycle at each synchroniser on a path. The upper ends that need
  every synchroniser of a path late at once (9 link edges for a response, edge
  10 after a link release, edge 8 after a core release) are derived and not
  reached: the late build reaches 8, 9 and 7 (`runs/late_sync.rst`).
- The interface's rule that a core release discards the sample words at its
  first two edges is stated but not tested.
- The DRC extra rules are not run (`extra_rules = false`, which the sign-off
  command allows over 10,000 cells).
- The test chip top (`make chip-top`) checks connectivity and TM2.bR with its
  own geometry and routes on ideal top wires; the kit's DRC deck is not run on
  it. Capture with `test_mode` high has no timing model.
- Both sign-off modes hold `scan_en` by case analysis, so its buffer tree is
  timed only by the shift models and the test chip top. At the fast corner its
  hold to `core_clk` misses the shift budget's minimum input delay by 35 ps,
  and the chip must delay the enable by that much (`doc/integration.rst`,
  "Scan shift models").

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
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make chip-top` | the hand-off views read by a test chip top: supply straps, a routed net to each edge, the abstract against the GDS and DEF, the models against the block's own port timing in functional mode and in scan shift |
| `make signoff` | the whole sign-off run on the routed block, then the project's checks, the views and the test chip top |
| `make timing-record` | the worst paths, hold cells, clock trees and power of a signed-off build (give `BUILD` and `SIGNOFF_DIR`), timed on sign-off's extraction (`runs/paths_power.rst`) |

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something.
