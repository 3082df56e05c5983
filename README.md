# Forth-FEC

Forth-FEC is the flit FEC and selective-retry terminator for one x4 port of a
PCIe fabric extender over up to 50 m of fiber. It sits between the host link
controller (west) and the optical DSP's framer (east). Going east it stamps
each 256-byte flit with a sequence number, adds CRC-64 and three interleaved
Reed-Solomon codewords, and keeps a copy in a 128-flit replay buffer. Coming
west it corrects one symbol per codeword over a one-flit delay, checks the
CRC, puts flits back in order behind a gap and answers with ACKs and
selective NAKs. It is one flat level, `forth_fec`, in ASAP7 at 1.1 GHz, with
16 `fakeram_256x128` and 2 `fakeram7_64x256` macros.

![routed layout](runs/r30_final.png)

The picture shows the cells of run r30's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

Release 1.4 (see `doc/release_notes.rst`) is **not signed off**. Run r30
built the mended RTL to GDS: a clean checkout of commit e01893b through
detailed routing, then, in the same folder, the ECO of commit 08b53dd and
the load-move stage of commit 572bfab, since the ECO stopped twice on
faults of the flow that those commits mend (`runs/r30_mended_rtl.rst`).
Its `signoff run` ended SIGNOFF FAIL with 26 checks passing. Setup, hold,
the output budgets, DRC, LVS, IR drop and the bench on both netlists pass.
Two checks failed: the port-register spread (one register 64.3 ps early at
SS, 45.53 ps at TT, against 45.45 ps), which stands in `signoff/pending`,
and `record`, because the wire length moved by 4.9% from release 1.3's
figures. `signoff run --record` on the same layout then wrote r30's figures to `runs/signoff.csv` and ended SIGNOFF FAIL with 26 checks passing, on the port-register spread alone. Release 1.3 (run r29) is the last signed-off
layout. The figures in the table come from run r30 unless a column says
otherwise.

## Targets and results

| Target | Bound | r30 (release 1.4) | r29 (release 1.3) | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency, RTL and final netlist | at most 8, 18 and 5 cycles | 6, 17 and 4 on both | 6, 17 and 4 | `signoff` bench and gatesim |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | +8.5 ps | +5.5 ps | `signoff` slack |
| Output budgets, SS | slack at least 0 | +24.6 ps | +21.6 ps | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | +8.3 ps SS, +9.8 ps TT, +1.8 ps FF | +10.2 ps SS, +13.1 ps TT, +8.6 ps FF | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 42.6 ps | 46.8 ps | `signoff` clocks |
| Port-register skew | within 5% of the period (45.5 ps) of the mean | **missed**: 64.3 ps at SS, 45.53 ps at TT (one register) | 39.4 ps | `signoff` clocks |
| Data slew | at most 320 ps | passes (worst 304.8 ps at SS) | passes | `signoff` electrical |
| Routing rules on the database | none | passes | passes | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 1.00% | 1.04% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes in the sampled windows | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| Power, from the workload's activity | none | 152.8 mW (109.4 mW in the memories, an estimate) | 153.2 mW | `signoff` power |
| SLVT share | at most 35% of instances | 5.2% | 4.6% | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |
| Timing model against the block | no arc optimistic | none optimistic in 339,444 arcs at SS, TT and FF | not compared this way | `make views` |
| Verdict | SIGNOFF PASS | **SIGNOFF FAIL** (clocks, record) | SIGNOFF PASS (`make signoff` from a clean checkout, no pending row) | `signoff run` |

Paths that touch the memories are timed with the memories' typical-only
views, so those figures are estimates, as is the power of the memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed all eight parts in 900 s through `.ci/run` in a clean clone with an empty HOME at commit be5bb50. |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-pins`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, the load moves on its failing paths, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. At 4 threads (8 for detailed routing) the stages to detailed routing took 62 minutes in run r30, its four ECO rounds 2 hours and the load moves 35 minutes, and `make views` took 34 more on run r30's layout. |
| `make own-checks` | Scan shift through every chain of the final netlist, the four-state reset simulation, the SLVT share, the outline, the withdrawn macro and the clock-path slew constraint. |
| `make test-checks`, `make test-own-checks` | Show that the project's own checks fail on bad inputs. |
| `make model` | The Murphi protocol models (needs `rumur`, outside CI). |
| `make views` | The hand-off views from the final database: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC and the pin order, under `build/views/` (see `doc/integration.rst`). It fails when any arc of a model is optimistic against the block. |
| `make test-views` | Shows the model comparison failing on a model with one arc made optimistic. |
| `make correlate` | Times the routed netlist at every endpoint with the global route's estimate, with the routed extraction, and with the extracted clock nets alone in the estimate, and compares the global route's segments with the routed wires layer by layer. It only reads the stage databases in `FLOW_OUT`, which can be another run's folder, and writes `build/correlate/summary.txt` in about 8 minutes (outside CI, see `runs/r30_correlation.rst`). |

Each stage is redone only when the content of its inputs changes. Use
`make -o STAGE TARGET` to restart from a saved stage without checking the
stages before it.

`signoff` (the installed sign-off command) is a tool that the project needs.
Its limits are in `signoff/forth_fec.limits.toml`, the configuration is
`signoff/forth_fec.toml`, and `runs/signoff.csv` holds the figures of the
last recorded run. Items that do not pass stand in `signoff/pending`.

## Documents

- `doc/interface.rst`: ports, flit layout, link rules, registers, ring and resets.
- `doc/plan.rst`: units, pipelines, memories, clocks, floorplan and RTL freeze.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `tb/README.rst`: the bench, its runs and the surviving mutants.
- `runs/runs.rst`: the run table and a record of each run.

## Status

Closed, on release 1.4's layout (run r30) unless said otherwise:

- The RTL of every unit with its 18 macros. After the freeze at commit
  1010fa8 it changed at df6b7e0 and 4255fcc for five receive and transmit
  rules that directed bench tests showed broken (the plan's RTL freeze
  section lists them). The bench's twelve runs pass on the RTL and on both
  netlists, coverage is in CI, and the mutants are caught above the bars
  with the same two survivors, which change no port (see the bench guide).
  The link and pipeline protocol models pass, the pipeline model now with
  the NAK limit at the verdict.
- The outline at 53% utilization (323.136 x 215.730 um die), derived in the
  plan from the r05 placement and now a locked goal.
- The flow to GDS, each stage saving its database: scan chains, a clock
  tree whose clock gates are balanced in both directions, a clock branch
  for each memory bank with a driver at each memory, memories and capture
  registers skewed for setup, port buffers, hold repair after the tree and
  after global route, a routed ECO of up to four rounds, and a stage that
  moves loads on failing setup paths up their repeater trees. An ECO round
  splits slow nets, repairs setup by sizing to +10 ps, puts hold buffers at
  endpoint pins, and pulls a late launch in or moves a memory clock only
  where every pin whose hold the move costs stays repairable. A round that
  changes at most 300 nets routes only those again in detail, and a full
  detailed route that stops on open guides (DRT-0218) routes every net
  globally from the start and again in detail.
- On run r30's layout: setup (+8.5 ps), hold in both modes at SS, TT and
  FF (+1.8 ps at FF the least), the output budgets, data slew, clock slew,
  routing rules, DRC in the sampled windows, LVS, IR drop (1.00%),
  equivalence, gate-level simulation with the three latencies measured on
  the final netlist (6, 17 and 4 cycles), power and the goals. The
  constraints of both modes against the specification's port entries:
  sign-off's `sdc`, `constrained` and `exceptions` checks pass.
- The timing model: late and early Liberty files at SS, TT and FF, built
  from the block's own timing under the sign-off constraints. `make views`
  on run r30's layout compared 339,444 arcs with the block and found none
  optimistic, and `make test-views` shows the comparison failing on a
  model with one hold arc made 0.5 ps optimistic.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit be5bb50, in 900 s.
- No ECO patch or metal-change script of an earlier release is left over:
  the routed ECO and the load moves are flow stages that `make` runs.

Open:

- Sign-off of release 1.4. Run r30 misses the port-register spread on one
  register, `u_tx_stamp.s1_data[128]` (64.3 ps before the mean at SS,
  45.53 ps at TT, against 45.45 ps). The w_ port registers' earliest
  arrival read 420.7 ps at global route and 385.8 ps on the final layout,
  after ECO rounds that routed every net again, one of them globally from
  the start. The cause has not been traced further, and no clock repair
  for it was run.
- Run r30 is not one `make signoff` from a clean checkout: its ECO and the
  later stages ran in the same folder after two flow commits, because the
  ECO stopped on DRT-0218 and its stage wrapper then failed it on the
  caught error. Its stages up to detailed routing were kept by their
  inputs' content, and the ECO's stamp was written by hand after its log
  was judged by the mended wrapper rule (`runs/r30_mended_rtl.rst`).
- Hold at FF passes by +1.8 ps and setup by +8.5 ps, and the ECO's rounds
  read -25 to -30 ps on one path that only the load move repaired.
- The ECO's hold check on a launch pull-in reads each output pin's worst
  setup and hold, which stands in for the endpoints behind it.
- The model comparison times the models against the same block figures
  that their arcs are built from, so it is not an independent
  characterization (integration notes, Open items).
- Memory clocks (review finding F1): each memory is placed by its setup
  paths rather than balanced on its registers, so the reorder memories
  arrive well after their registers at SS by design. The finding's 15 ps
  tolerance against a fixed offset is not the measure any more
  (`doc/design_review.rst`).
- DRC is judged on the windows that the command samples, and the memories'
  timing and power rest on their typical-only views.
- The port register strips were tried and taken out (run r10a): they
  congested global route.
- In the shift mode OpenSTA leaves the registers behind the clock gates
  untimed (10,593 unconstrained endpoints with the shift constraints on
  run r29); see the integration notes.
- `flow/eco_pins.tcl` repeats the ECO's extraction procedure and routing
  settings. Moving them into `flow/common.tcl` would change an input of
  every stage and rebuild each database, so it waits for the next layout.
- No correlation of the global-route estimate against the extraction was
  made (review finding J3).
