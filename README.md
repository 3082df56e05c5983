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

![routed layout](runs/r13_final.png)

The picture shows the cells of run r13's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

The design is **not signed off**. Release 1.0 (see
`doc/release_notes.rst`) is run r13: a clean checkout of commit c0eca68
through one `make signoff` and `make views`. Its whole `signoff run` ended in
SIGNOFF FAIL with 24 checks passing. With r13's figures recorded in
`runs/signoff.csv` and `signoff/pending` renewed, `signoff run --record` on
the same layout ended SIGNOFF OPEN: every item that fails is listed there
and below. `signoff run --release` on the same layout, with the renewed files, ended SIGNOFF FAIL with 25 checks passing, because the release bars allow no open item: slack, clocks and electrical failed. The RTL is frozen at commit 1010fa8 with the
outline of `flow/outline.txt` (the one later RTL change, at 821faeb,
corrects a simulation assertion and synthesizes to the same netlist). The
figures in the table come from run r13 unless a column says otherwise.

## Targets and results

| Target | Bound | r13 (release 1.0) | r10 | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency | at most 8, 18 and 5 cycles | 6, 17 and 4 | 6, 17 and 4 | `signoff` bench and goals |
| The same, by the workload run on the final netlist | as above | 265.1 Gb/s, 6, 17 and 4 | 265.1 Gb/s, 6, 17 and 4 | `signoff` gatesim |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | -20.9 ps, 28 endpoints | -56.1 ps, 25 endpoints | `signoff` slack |
| Output budgets, SS | slack at least 0 | passes | -2.2 ps, 1 port | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | -5.5 ps (FF), 2 endpoints; -2.1 ps (SS), 1; TT passes | -11.5 ps (FF), 19 endpoints | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 46.6 ps | passes | `signoff` clocks |
| Port-register skew | within 5% of the period of the mean | 54.2 ps at SS, 48.1 ps at TT, 3 registers | passes | `signoff` clocks |
| Data slew | at most 320 ps | 338.1 ps at 3 pins (SS); TT and FF pass | 352.1 ps at 30 pins (SS) | `signoff` electrical |
| Routing rules on the database | none | passes | passes (r11) | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 0.96% | 1.57% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes (r11) | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes (r11) | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| SLVT share | at most 35% of instances | 3.5% | 5.2% | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |

Run r13 used commit c0eca68 from a clean checkout, with an empty `build/`.
Run r15 took r13's ECO database through the ECO stage once more, as a
second round, in the working tree: the flow's own extraction then read
-9.2 ps of setup and -1.3 ps of hold at FF, with 21 slew pins on one net
(see `runs/r12_skew.rst` for its sign-off run), and a third round (run
r16) read -8.4 ps and -0.4 ps, with no sign-off run. Run r14, a clean checkout
of commit 8a4f8b5 with another end of the global route stage, extracted at
-105.8 ps before its ECO and was then killed for memory. Commit 1f43928
returned to c0eca68's flow, so the flow in the repository is the one that
made release 1.0. Paths that touch the memories are timed with the memories'
typical-only views, so those figures are estimates, as is the power of the
memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed in 1,395 s through `.ci/run` in a clean clone with an empty HOME at commit f4738df, beside a whole sign-off run (974 s alone at e755749). |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. From a clean checkout it took 2 hours 18 minutes for run r13 (4 threads, 8 for detailed routing), and `make views` 19 more. |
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

Closed:

- The RTL of every unit with its 18 macros, frozen at commit 1010fa8. The
  bench's twelve runs pass on the RTL and on both netlists, coverage is in
  CI, and the mutants are caught above the bars with two survivors that
  change no port (see the bench guide). The link protocol model follows
  the specification's form of the initialization rules and passes.
- The outline at 53% utilization (323.136 x 215.730 um die), derived in the
  plan from the r05 placement and now a locked goal.
- The constraints of both modes against the specification's port entries:
  the sign-off run of r13 passed its `sdc`, `constrained` and `exceptions`
  checks.
- The flow to GDS, each stage saving its database: scan chains, a clock tree
  with balanced gates, a clock branch for each memory bank with a driver at
  each memory, memories and capture registers skewed for setup, port
  buffers, hold repair after the tree, after global route and at the
  endpoint pins in the routed ECO, detailed routing with no router
  violation, fill and streaming.
- The flow times the port budgets as sign-off does: in run r13 its final
  setup, hold and slew figures equal sign-off's (`runs/r12_skew.rst`).
- Routing rules, DRC in the sampled windows, LVS, IR drop (0.96%),
  equivalence, gate-level simulation, power and the goals pass on release
  1.0's layout (run r13).
- `make views` builds the hand-off views from the final database, and
  `doc/integration.rst` describes them. Release 1.0's views were built by
  run r13 from a clean checkout.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit f4738df, in 1,395 s beside a whole sign-off run (974
  s on a quiet machine at e755749).

Open, each in `signoff/pending` with its figure (run r13):

- Setup: -20.9 ps on 28 endpoints, `fix_data[181]` into
  `u_rx_check.s15_tree[45]` and the window's control paths. A second ECO
  round on the same database read -9.2 ps in the flow (run r15).
- Hold: -5.5 ps on 2 endpoints at FF (east inputs straight into their
  registers) and -2.1 ps on 1 endpoint at SS (a reorder memory's enable,
  whose clock the flow skewed later for setup).
- Data slew: 3 pins at SS, the inputs of hold buffers that the ECO put at
  endpoint pins, worst 338.1 ps.
- Port-register skew: 3 registers behind the clock gate of
  `u_reorder.stage_clk` arrive 54.2 ps after the mean at SS, against 45.5
  ps. The tree stage only delays gates whose registers are early.
- Memory clocks (review finding F1): each memory is now placed by its
  setup paths rather than balanced on its registers, so the reorder
  memories arrive up to 225 ps after their registers at SS by design. The
  finding's 15 ps tolerance against a fixed offset is not the measure any
  more (`doc/design_review.rst`).
- Run-to-run variation: clean checkouts of the same flow do not place
  byte-identically at 4 threads, and the global route stage's end moved by
  up to 30 ps of setup between runs r12, r13 and r14.
- DRC is judged on the windows that the command samples.
- The port register strips were tried and taken out (run r10a): they
  congested global route.
