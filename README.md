# Event processor

The event processor is the dual-gain event path of a time-of-flight mass
spectrometer digitizer: a flat hard block in IHP SG13G2 that takes 16 high-gain
and 16 low-gain 12-bit samples on every cycle of a 114 MHz core clock, stitches
them into one 16-bit stream, removes a baseline per extraction, finds the
apexes and measures their area and interpolated position, and either lists the
peaks or co-adds them into an 8,192-bin spectrum held in eight two-port SRAMs.
Results, and the answers to configuration requests, leave on a 64-bit
valid/ready stream on a 100 MHz link clock. The block holds about 114,000
cells after synthesis (about 154,000 placed, with scan, ties and repair) and ten
SRAM macros in a 4:1 outline of 6.92 mm2.

![Routed layout](runs/layout.png)

The routed block gives **SIGNOFF PASS** in the whole sign-off run
`signoff-7` (commit 9aa2eee, record `runs/signoff_7.rst`), and the project's
own equivalence, scan shift, reset-state and reset-domain checks pass after it.
Two targets, one of the requirements and one of the plan, are still open; the
table gives each target against the latest measured figure, with the commit
and run that made it.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, extra DRC rules not run | 9aa2eee, `signoff-7` |
| Core and link clock setup, slow corner with OCV and 3% uncertainty | 114 MHz (8.771 ns) and 100 MHz, slack >= 0 | +0.128 ns, worst of both clocks | 9aa2eee, `signoff-7` |
| Hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.055 ns | 9aa2eee, `signoff-7` |
| Scan shift at 25 MHz | slack >= 0 in mode shift | +24.2 ns setup, +0.055 ns hold; all 34 chains shift in simulation | 9aa2eee, `signoff-7` |
| Outline | 4:1, long edges north and south, <= 7 mm2 with SRAMs | 5261.8 x 1315.4 um, 6.92 mm2 | 9aa2eee, `signoff-7` |
| Utilization at RTL freeze | 56% | 51.9% of the rows outside the macros from synthesized cell area (open) | 9aa2eee, `wires-1` |
| Region densities (plan) | no region above 60% at freeze | 63.7 to 72.1% as placed (open) | 9aa2eee, `wires-1` |
| Pins | ADC side and core clock south, link side and link clock north | 457 pins south, 105 north, none east or west | 9aa2eee, `make views` |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left free | signals Metal2 to Metal5; Metal1 rails, Metal5 and TopMetal1 straps; no TopMetal2 | 9aa2eee, `signoff-7` |
| Static IR drop | 3% per rail | 0.12%, fed at the chip's TopMetal2 crossings | 9aa2eee, `signoff-7` |
| Sustained spectrum workload, one apex per eight samples | >= 0.125 apexes a sample, 0 queue overflows, 0 dropped apexes | 0.125, 0, 0 | 9aa2eee, `signoff-7` bench `+test=workload` |
| Global route overflow | 0 | 0 | 9aa2eee, `wires-1` |
| Router DRC, kit DRC, LVS | clean | 0 markers, DRC clean (main rules), LVS clean | 9aa2eee, `signoff-7` |

Open items:

- The utilization at freeze is 51.9% (`utilization_at_freeze` in
  `signoff/pending`), below the 56% target, because the outline is set by the
  macro row (eight upright banks, two upright peak-list macros and five
  channels need 5.26 mm), not by the cell area. An outline at 56% would be
  about 5.03 mm long and leave channels of about 300 um.
- The plan's 60% region budget is missed because the placed cells fill 67% of
  all rows outside the macros, so no split of the rows reaches it
  (`runs/floorplan_channels.rst`, `signoff/pending`).

Limits of the verification, as run:

- Three mutants survive within the sign-off bars: `bank_update`'s idle flag
  with `add_valid` stuck in `!add_valid`, `spectrum_control`'s `drain[3]` stuck
  at 1, and `reset_sync`'s first stage never reset in the link domain, which
  moves the link domain's release one edge earlier. No test at the ports
  reaches them (`runs/second_review.rst`). The `drain[3]` mutant is proved not
  equivalent (`make mutant-proofs`). It starts the sweep up to eight core
  cycles late when the banks are still busy as the drain count ends, which
  `+test=banks` reaches without checking the time
  (`runs/drain_mutant_dangling.rst`).
- The layout and sign-off have not been run since synthesis dropped the
  cells that drove nothing (113,727 cells, commit be4ac24). The figures above
  are those of the earlier netlist.
- The commit sweep varies `D`, `G`, `p` and `T`; `MODE` and `EXTRACTIONS`
  changing at one marker is tested only mid-accumulation. That a served write
  keeps its effect across a link reset is not tested. When the peak-list
  buffer can fill, drops are checked as a total; `STATE` and `OUT_DROPS` after
  a link reset are checked against bounds; latency is not checked.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the sign-off command `signoff`, which judges
the design. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing and its ECO, the early constraint check, the floorplan and routed-design checks, and the project's equivalence, scan shift, reset-state, reset-domain, dangling-cell and mutant-proof checks |
| `make synth` | synthesis of the full block |
| `make place` | floorplan, grid, scan swap, placement and scan stitching |
| `make route` | clock trees, global and detailed routing |
| `make wires` | the routed design extracted and timed as sign-off does it, and repaired on those wires |
| `make reset-domains` | every asynchronous clear traced to its own clock domain, in the synthesized and routed netlists |
| `make dangling` | no cell of the synthesized netlist whose outputs drive nothing |
| `make mutant-proofs` | patched copies of the accumulation control proved against the RTL from reset |
| `make gds` | fill and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and pin order |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make signoff` | the whole sign-off run on the routed block, then the project's checks and the views |

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something.
