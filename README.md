# Event processor

The event processor is the dual-gain event path of a time-of-flight mass
spectrometer digitizer: a flat hard block in IHP SG13G2 that takes 16 high-gain
and 16 low-gain 12-bit samples on every cycle of a 114 MHz core clock, stitches
them into one 16-bit stream, removes a baseline per extraction, finds the
apexes and measures their area and interpolated position, and either lists the
peaks or co-adds them into an 8,192-bin spectrum held in eight two-port SRAMs.
Results, and the answers to configuration requests, leave on a 64-bit
valid/ready stream on a 100 MHz link clock. The block holds about 114,000
cells and ten SRAM macros in a 4:1 outline of 6.92 mm2.

![Routed layout](runs/layout.png)

**The block is not signed off.** The table gives each target against the
latest measured figure, with the commit and run that made it. Open items are
listed in `signoff/pending`.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner setup (1.08 V, 125 C, OCV, 3% uncertainty) | 114 MHz (8.771 ns), slack >= 0 | +0.191 ns (flow extraction) | see runs/README.rst, `route-1` |
| Link clock, slow corner setup | 100 MHz, slack >= 0 | +1.358 ns (flow extraction) | `route-1` |
| Hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.028 ns at fast (flow estimate) | `route-1` |
| Scan shift at 25 MHz | slack >= 0 | not reported yet | |
| Outline | 4:1, long edges north and south, <= 7 mm2 with SRAMs | 5261.8 x 1315.4 um, 6.92 mm2 | `place-8` |
| Utilization at RTL freeze | 56% | 51.4% of the rows outside the macros from synthesized cell area (2.15 of 4.18 mm2), 64% as placed | `place-8` |
| Region densities | no region above 60% at freeze | 62 to 70% as placed (open) | `place-8` |
| Pins | ADC side and core clock south, link side and link clock north | as required | `place-8` |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | signals Metal2 to Metal5, grid on Metal1 and TopMetal1 | `route-1` |
| Global route overflow | 0 | 159 tracks over the cut capacity on 145 edges (open) | `groute-3` |
| Router DRC | 0 | 0 | `route-1` |
| Static IR drop | 3% per rail | not measured yet | |
| Sustained spectrum workload, one apex per eight samples | >= 0.125 apexes a sample, 0 queue overflows, 0 dropped apexes | 0.125, 0, 0 | bench `+test=workload` |
| Sign-off | SIGNOFF PASS | not run whole yet | |

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the sign-off command `signoff`, which judges
the design. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design and bench checks, the flow at full size, the early constraint check and the floorplan check |
| `make synth` | synthesis of the full block |
| `make place` | floorplan, grid, scan swap, placement and scan stitching |
| `make route` | clock trees, global and detailed routing |
| `make gds` | fill and the merged GDS |
| `make signoff` | the whole sign-off run on the routed block |

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something.
