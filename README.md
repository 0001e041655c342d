# Event processor

The event processor is the dual-gain event path of a time-of-flight mass
spectrometer digitizer: a flat hard block in IHP SG13G2 that takes 16 high-gain
and 16 low-gain 12-bit samples on every cycle of the core clock, stitches them
into one 16-bit stream, removes a baseline per extraction, finds the apexes and
measures their area and interpolated position, and either lists the peaks or
co-adds them into an 8,192-bin spectrum held in eight two-port SRAMs. Results,
and the answers to configuration requests, leave on a 64-bit valid/ready stream
on a 100 MHz link clock. It comes in two speed grades on one layout: the core
clock at 114 MHz (8.771 ns) or at 125 MHz (8.000 ns). The layout is built to
the 125 MHz grade. It holds 113,979 cells after synthesis at 8.000 ns
(148,117 placed, with scan, ties, the clock trees and repair) and ten SRAM
macros in the frozen 4:1 outline of 5050.08 x 1262.52 um (6.376 mm2).

![Routed layout](runs/layout.png)

**Release 2.1 is commit bc803ed**, signed off under both grades: on a clean
checkout of it the release runs of both configurations (`signoff run ...
--release`) give **SIGNOFF PASS**, 30 checks each (runs `release-2.1-125` and
`release-2.1-114`, `runs/release_2_1.rst`). The layout is built to
8.000 ns, with the fixes of `runs/closure_125.rst`: the macro clocks split
between read and write in the clock-tree stage, and five RTL changes that
move a register within its unit and add no cycle at any port (stitch lanes,
lane corrector, bank queues, event slots, peak-list writes). Its flow
inputs are those of release 2.0 (commit 242dbb3, `runs/release_2_0.rst`),
its synthesized netlist is unchanged, and every sign-off figure equals
release 2.0's: 2.1 gives the peak-list head 16 words at every `SLOTS`, which
leaves the netlist at `SLOTS` = 8 as it was, and signs off under limits that
hold the static IR drop to the block's 2% share. The whole run of the 125 MHz configuration,
with the kit's extra DRC rules, passes on the same GDS, 29 checks (run
`signoff-12`).

The table gives each target against the measured figure, with the commit and
run that made it. Commits 37637af, 242dbb3 and bc803ed build the layout of
run `cand-2` from the same netlist and flow inputs.

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Sign-off, 114 MHz | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release run on a clean checkout | bc803ed, `release-2.1-114` |
| Sign-off, 125 MHz | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release run on a clean checkout; SIGNOFF PASS, 29 checks, whole run with the kit's extra DRC rules on the same GDS | bc803ed, `release-2.1-125`; 37637af, `signoff-12` |
| Core and link clock setup at 125 MHz, slow corner with OCV and 3% uncertainty | 8.000 ns and 10 ns, slack >= 0 | +0.061 ns, worst of both clocks (release 1.1's layout: -0.622 ns) | bc803ed, `release-2.1-125` |
| Core and link clock setup at 114 MHz | 8.771 ns and 10 ns, slack >= 0 | +0.808 ns (release 1.1: +0.125 ns) | bc803ed, `release-2.1-114`; 8d206a3, `release-1.1` |
| Hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.080 ns under both grades, 7,490 hold cells (release 1.1: +0.082 ns) | bc803ed, `release-2.1-125`, `release-2.1-114`; hold cells: 37637af, `cand-2` |
| Scan shift at 25 MHz | slack >= 0 in mode shift | this layout: shift mode passes inside the slack checks above, all 34 chains shift in simulation, `scan_en` hold +0.163 ns at the fast corner in the test chip top | 37637af, `cand2-se125`, `make checks`, `make chip-top` |
| Outline | 4:1, long edges north and south, <= 7 mm2 with SRAMs, frozen at <= 6,410,000 um2 | 5050.08 x 1262.52 um, 6,375,827 um2, unchanged | 37637af, `make check` |
| Utilization at RTL freeze | 56% | 56.01% (2,157,617 um2 of synthesized cells at freeze); the netlist synthesized at 8.000 ns fills 55.58% | 8d206a3; 37637af, `make check` |
| Region densities as placed | at most the densest placement that routed | south 71.2%, pair channels 63.5 to 65.2%, centre 71.6% | 37637af, `cand-2` |
| Pins | ADC side and core clock south, link side and link clock north | unchanged: 457 pins south, 105 north | 8d206a3, views of `release-1.1`; 37637af, `make check` |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left free | signals Metal2 to Metal5; Metal1 rails, Metal5 and TopMetal1 straps; no TopMetal2 | 37637af, `make check` |
| Static IR drop | 2% per rail, the block's share of the 3% from the chip's pads | 0.13% (VDD 1.58 mV) on the 125 MHz workload (173.1 mW); 0.12% on the 114 MHz workload (159.1 mW); macros from a typical-only model, so both are estimates | bc803ed, `release-2.1-125`, `release-2.1-114` |
| Sustained spectrum workload, one apex per eight samples | >= 0.125 apexes a sample, 0 queue overflows, 0 dropped apexes | 0.125, 0, 0 on a random workload: two apexes a 16-sample word at distinct, non-adjacent lanes drawn uniformly from 1 to 15, 21 extractions at W = 1 (the bank map sweep's random gaps, 2 plus a geometric draw or uniform from 2 to 14, reach a backlog of at most 10 of 16); a periodic pattern at this rate can overflow bank 1 (interface, Spectrum bins) | 37637af's RTL, `ci-bench-2`, `bench-periods-2` |
| Global route overflow | 0 | 0 | 37637af, `cand-2` |
| Router DRC, kit DRC, LVS | clean | 0 router markers; kit DRC with extra rules clean (862 rules); LVS clean | 37637af, `cand-2`, `signoff-12` |
| Testbench at both grades | every run passes at any core period from 7.5 to 8.8 ns | 72 of 72 runs at 8.771, 8.333 and 8.000 ns, plain and late, both phase-search trials fail as they must; lines 99.825%, branches 99.176%, mutants 30 of 30 and 20 of 20; in the four-state simulator 24 of 24 runs at 8.000 and at 8.771 ns, with the duplicated-register assertions | 37637af's RTL, `bench-periods-2`, `ci-bench-2`, `bench-sim-125`, `bench-sim-114`; the same coverage and mutant figures: bc803ed, `release-2.1-114` |

Open items:

- The whole run of the 114 MHz configuration with the kit's extra DRC rules
  is not made on this layout; its release run leaves those rules out above
  10,000 cells, and they pass on the same GDS in `signoff-12`.
- The thinnest ends at 125 MHz are inside `baseline` (+0.061 ns, a running
  sum of 29 cells), a bank write (+0.123 ns) and one stitch lane
  (+0.104 ns); `runs/closure_125.rst` gives the class table.

Limits of the verification, as run:

- Coverage and mutants are at least release 1.1's on the changed RTL (run
  `ci-bench-2`: lines 99.825%, branches 99.176%, mutants 30 of 30 and 20 of
  20). Each duplicated register has an assertion that it equals what it
  replaces, which only the four-state simulator evaluates (`make
  bench-sim`, runs `bench-sim-125` and `bench-sim-114`, all passing);
  sign-off's bench builds without assertions.
- The testbench builds the block at `SLOTS` = 8 only. At `SLOTS` = 3 one
  directed burst is run (`make peak-head`); `SLOTS` = 4 to 7 are not
  simulated in `make ci`.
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
  (`EP_LATE_SYNC`) in which a change that reaches a synchroniser in the second
  half of the cycle before an edge resolves one cycle late at random. The
  upper ends that need every synchroniser of a path late at once are derived
  and not reached (`runs/late_sync.rst`).
- The bench's clocks wander about their nominal edges along a fixed pair of
  slow sines, the same in every run and seed, so that every phase relation
  between them occurs at any core period; they are not a random walk
  (`runs/bench_grades.rst`).
- The kit's density rules are not run: the block has filler cells but no
  metal or active fill, which the chip adds.
- The test chip top (`make chip-top`) checks connectivity and TM2.bR with its
  own geometry and routes on ideal top wires; the kit's DRC deck is not run on
  it. Capture with `test_mode` high and `scan_en` low has no timing model.

## Building

You need the installed tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the sign-off command `signoff`, which judges
the design. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the grades' agreement, sign-off's lock, design, bench, coverage and mutant checks (and the 125 MHz grade's lock, design and bench), the bench at three core periods, the flow at full size through detailed routing and its ECO, the early constraint check, the floorplan and routed-design checks, and the project's equivalence, scan shift, reset-state, reset-domain, dangling-cell, mutant-proof, threshold-proof, window-sum-proof and peak-list head checks |
| `make synth` | synthesis of the full block |
| `make check` | the floorplan and scan targets on the placed design: utilization at freeze from the frozen netlist's area and this netlist's fill, region densities, keep-outs, pins, chains |
| `make congestion-map` | a picture of the global route's demand (`runs/congestion.png`) |
| `make place` | floorplan, grid, scan swap, placement and scan stitching |
| `make route` | clock trees with each macro's read and write clocks split, global and detailed routing |
| `make wires` | the routed design extracted and timed as sign-off does it, repaired on those wires, then extracted again and sized where still short |
| `make reset-domains` | every asynchronous clear traced to its own clock domain, in the synthesized and routed netlists |
| `make dangling` | no cell of the synthesized netlist whose outputs drive nothing |
| `make mutant-proofs` | patched copies of the accumulation control proved against the RTL from reset |
| `make correct-proofs` | the corrector's threshold test proved equal to its compare after the saturation, and a copy without the case of a threshold of 0x7fff shown to differ |
| `make slot-sum-proofs` | the event slot's carry-save window sum proved equal to its former split sums at every valid event, and a copy with unshifted carry words shown to differ |
| `make peak-head` | a block built with `SLOTS` = 3 takes a burst of 30 peak words in 10 cycles without loss, and a copy with the former 8-word head is shown to lose four |
| `make gds` | fill and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners in functional mode for each grade and in scan shift, netlist, SPEF, the SDC of each grade and pin order |
| `make bench-sim` | every bench run in the team's four-state simulator, then again with synchronisers that resolve late |
| `make chip-top` | the hand-off views read by a test chip top: supply straps, a routed net to each edge, the abstract against the GDS and DEF, the models against the block's own port timing in functional mode and in scan shift |
| `make signoff` | the whole sign-off run on the routed block under the 125 MHz and then the 114 MHz configuration, with the kit's extra DRC rules, then the project's checks, the views and the test chip top |
| `make timing-record` | the worst paths, hold cells, clock trees and power of a signed-off build (give `BUILD` and `SIGNOFF_DIR`), timed on sign-off's extraction (`runs/paths_power.rst`); with `RECORD_CONFIG=signoff/event_processor_125.toml`, at the 125 MHz grade's period, by class and capture unit (`runs/baseline_125.rst`) |
| `make grades` | each grade's configuration, design description and locked limit agree on the core period, and `design_125.json` is as `make grade-design` writes it from `design.json` |
| `make bench-periods` | every bench run at 8.771, 8.333 and 8.000 ns, plain and with synchronisers that resolve late, and the phase searches asked for phases that cannot occur |
| `make same-layout REFERENCE=<build>/flow` | this build's final DEF byte for byte and GDS record by record (write dates left out) against another build's |

The layout is built to the core period of the configuration that
`FLOW_CONFIG` names (`signoff/event_processor_125.toml`, 125 MHz, unless you
give another); the Makefile exports it as `CORE_PERIOD_NS` to synthesis,
layout, views and bench runs, and the stage stamps carry it. A layout that
meets 8.000 ns meets 8.771 ns with the same hold, so the 114 MHz
configuration signs the same DEF.

The test command is `make ci`, which `.ci/run` calls.

## Documents

- `doc/interface.rst`: ports, packets, registers, numeric rules and resets,
  with every timing bound as a formula of the two clock periods and its
  figures at both grades.
- `doc/specification.rst`: units, pipeline, crossings, floorplan and clocking.
- `doc/integration.rst`: hand-off views and how the chip top joins the block.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/README.rst`: the table of flow runs and a record of each run that
  decided something; `runs/closure_125.rst` for the 125 MHz closure.
