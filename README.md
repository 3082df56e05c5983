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

![routed layout](runs/r29_final.png)

The picture shows the cells of run r29's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

Release 1.3 (see `doc/release_notes.rst`) is **signed off**. Run r29, one
`make signoff` from a clean checkout of commit 5f295d8, built the layout
to GDS, and its `signoff run` ended SIGNOFF PASS with 28 checks passing
and no pending row. The own checks passed 6 of 6. `runs/signoff.csv`
holds r29's figures, written by `signoff run --record` on the same layout,
and the views and integration notes come from it. The RTL is frozen at
commit 1010fa8 with the outline of `flow/outline.txt` (the one later RTL
change, at 821faeb, corrects a simulation assertion and synthesizes to the
same netlist). The figures in the table come from run r29 unless a column
says otherwise.

## Targets and results

| Target | Bound | r29 (release 1.3) | r22 (release 1.2) | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency | at most 8, 18 and 5 cycles | 6, 17 and 4 | 6, 17 and 4 | `signoff` bench and goals |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | +5.5 ps | +4.2 ps | `signoff` slack |
| Output budgets, SS | slack at least 0 | +21.6 ps | +10.5 ps | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | +10.2 ps SS, +13.1 ps TT, +8.6 ps FF | +9.9 ps SS, +11.0 ps TT, +7.2 ps FF | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 46.8 ps | 46.6 ps | `signoff` clocks |
| Port-register skew | within 5% of the period (45.5 ps) of the mean | 39.4 ps | 41.3 ps | `signoff` clocks |
| Data slew | at most 320 ps | passes (worst 287.3 ps at SS) | passes | `signoff` electrical |
| Routing rules on the database | none | passes | passes | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 1.04% | 1.03% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes in the sampled windows | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| Power, from the workload's activity | none | 153.2 mW (109.9 mW in the memories, an estimate) | 153.3 mW | `signoff` power |
| SLVT share | at most 35% of instances | 4.6% | 4.6% | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |
| Verdict | SIGNOFF PASS | SIGNOFF PASS (`make signoff` from a clean checkout, no pending row) | SIGNOFF PASS (`--record` on a layout built in the working tree) | `signoff run` |

Paths that touch the memories are timed with the memories' typical-only
views, so those figures are estimates, as is the power of the memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed all eight parts in 1,277 s through `.ci/run` in a clean clone with an empty HOME at commit 8594765, beside two flow runs (974 s alone at e755749). |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. Run r29 took 4 hours 24 minutes (4 threads, 8 for detailed routing, four ECO rounds, two of them routed alone), and `make views` takes about 20 more. |
| `make own-checks` | Scan shift through every chain of the final netlist, the four-state reset simulation, the SLVT share, the outline, the withdrawn macro and the clock-path slew constraint. |
| `make test-checks`, `make test-own-checks` | Show that the project's own checks fail on bad inputs. |
| `make model` | The Murphi protocol models (needs `rumur`, outside CI). |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and the pin order, under `build/views/` (see `doc/integration.rst`). |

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

Closed, on release 1.3's layout (run r29, commit 5f295d8) unless said
otherwise:

- Sign-off: one `make signoff` from a clean checkout ended SIGNOFF PASS
  with 28 checks passing and no pending row, and the own checks passed
  6 of 6. `signoff run --only lock` in the project's folder at that commit
  passed. `signoff run --record` on the same layout wrote its figures to
  `runs/signoff.csv` and ended SIGNOFF PASS with 27 checks passing (the
  `record` check reads N/A while it writes), and `signoff run --release`
  on it, with those figures recorded, ended SIGNOFF PASS with 28.
- The RTL of every unit with its 18 macros, frozen at commit 1010fa8. The
  bench's twelve runs pass on the RTL and on both netlists, coverage is in
  CI, and the mutants are caught above the bars with two survivors that
  change no port (see the bench guide). The link protocol model follows
  the specification's form of the initialization rules and passes.
- The outline at 53% utilization (323.136 x 215.730 um die), derived in the
  plan from the r05 placement and now a locked goal.
- The flow to GDS, each stage saving its database: scan chains, a clock
  tree whose clock gates are balanced in both directions, a clock branch
  for each memory bank with a driver at each memory, memories and capture
  registers skewed for setup, port buffers, hold repair after the tree and
  after global route, and a routed ECO of up to four rounds of which the
  best is kept. A round splits slow nets, repairs setup by sizing to
  +10 ps, puts hold buffers at endpoint pins, and pulls a late launch in
  or moves a memory clock only where every pin whose hold the move costs
  stays repairable. A round that changes at most 300 nets routes only those
  again in detail. In run r29 rounds 3 and 4 were routed so (147 and 12
  nets) with no violation left (`runs/r29_clean_signoff.rst`).
- Repeatability: run r29's databases through detailed routing are
  byte-identical to run r26's, and its ECO read exactly what trial t28's
  did on r26's routed database.
- The constraints of both modes against the specification's port entries:
  sign-off's `sdc`, `constrained` and `exceptions` checks pass.
- Setup (+5.5 ps), hold in both modes at SS, TT and FF, the output budgets,
  data slew, clock slew and the port-register spread (39.4 ps against
  45.5 ps).
- Routing rules, DRC in the sampled windows, LVS, IR drop (1.04%),
  equivalence, gate-level simulation, power and the goals.
- `make views` built the hand-off views from run r29's layout in 23
  minutes, and `doc/integration.rst` describes them.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit 8594765, in 1,277 s beside two flow runs.

Open:

- One clean checkout has passed. Runs r13, r19, r21 and r26, clean
  checkouts of earlier commits, missed setup or hold (-20.9, -36.9, -8.3 and
  -16.2 ps of setup, r26 with -10.9 ps of hold at FF as well), and the
  ECO's first round of r29 still reads -24.2 ps, which its later rounds
  repair by sizing. The margin at sign-off is small (+5.5 ps of setup,
  +8.6 ps of hold), so a change anywhere before the ECO can end in a miss.
- The ECO's hold check on a launch pull-in reads each output pin's worst
  setup and hold, which stands in for the endpoints behind it.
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
  untimed (10,593 unconstrained endpoints with the shift constraints); see
  the integration notes.
