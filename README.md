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

![routed layout](runs/r37_final.png)

The picture shows the cells of run r37's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

Release 1.6 (see `doc/release_notes.rst`) is run r37: one `make signoff`
from a clean checkout of commit 830c6ca in a single new folder, whose
`signoff run` ended SIGNOFF PASS with 28 checks passing and no pending row,
with the own checks passing 6 of 6. The block is signed off on that run.
Its layout is release 1.5's: the ECO and load-move databases are byte for
byte those of runs r34, r35 and r36, and every recorded figure equals run
r35b's (`runs/r37_clean_signoff.rst`). The figures in the table come from
run r37.

## Targets and results

| Target | Bound | r37 (release 1.6) | r35b (release 1.5) | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency, RTL and final netlist | at most 8, 18 and 5 cycles | 6, 17 and 4 on both | 6, 17 and 4 on both | `signoff` bench and gatesim |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | +4.5 ps | +4.5 ps | `signoff` slack |
| Output budgets, SS | slack at least 0 | +21.8 ps | +21.8 ps | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | +3.8 ps SS, +10.3 ps TT, +1.9 ps FF | +3.8 ps SS, +10.3 ps TT, +1.9 ps FF | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 27.9 ps | 27.9 ps | `signoff` clocks |
| Port-register skew | within 5% of the period (45.5 ps) of the mean | 39.2 ps (SS) | 39.2 ps (SS) | `signoff` clocks |
| Data slew | at most 320 ps | 312.9 ps at FF | 312.9 ps at FF | `signoff` electrical |
| Routing rules on the database | none | passes | passes | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 1.07% | 1.07% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes in the sampled windows | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| Power, from the workload's activity | none | 152.6 mW (109.4 mW in the memories, an estimate) | 152.6 mW (109.4 mW in the memories, an estimate) | `signoff` power |
| SLVT share | at most 35% of instances without fill | 5.1% (6.0% of logic cells) | 5.1% (6.0% of logic cells) | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |
| Timing model against the block | no arc optimistic | none optimistic in 339,444 arcs at SS, TT and FF (margins 0.00 to 1.81 ps) | none optimistic in 339,444 arcs at SS, TT and FF (margins 0.00 to 1.81 ps) | `make views` |
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, no pending row | SIGNOFF PASS, 28 checks, no pending row | `signoff run` |

Paths that touch the memories are timed with the memories' typical-only
views, so those figures are estimates, as is the power of the memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed all eight parts in 1,034 s through `.ci/run` in a clean clone with an empty HOME at commit af2f2bc. |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-pins`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, the load moves on its failing paths, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. At 4 threads (8 for detailed routing) run r37 took 4 hours 21 minutes: 67 minutes to detailed routing, 134 for the ECO's four rounds, 38 for the load moves, and 22 for the final stage, GDS, sign-off and the own checks. `make views` took 27 more on its layout. |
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

Closed, on release 1.6's layout (run r37) unless said otherwise:

- The RTL of every unit with its 18 macros. After the freeze at commit
  1010fa8 it changed at df6b7e0 and 4255fcc for five receive and transmit
  rules that directed bench tests showed broken (the plan's RTL freeze
  section lists them). The bench's twelve runs pass on the RTL, coverage is
  in CI, and the mutants are caught above the bars with the same two
  survivors, which change no port (see the bench guide). The `ring` run
  checks that every ACK covers at least `ACK_COALESCE` deliveries, at 4 and
  at 37; on a copy of the RTL whose `ACK_COALESCE` write drops bit 0 it
  fails. Run r37's gate-level simulation ran this bench on both netlists
  (24 of 24).
  The link and pipeline protocol models pass, the pipeline model now with
  the NAK limit at the verdict.
- The outline at 53% utilization (323.136 x 215.730 um die), derived in the
  plan from the r05 placement and now a locked goal.
- The flow to GDS, each stage saving its database: scan chains, a clock
  tree whose clock gates are balanced in both directions and whose
  registers all hang on leaf buffers, a clock branch for each memory bank
  with a driver at each memory, memories and capture registers skewed for
  setup, port buffers, hold repair after the tree and after global route, a
  routed ECO of up to four rounds, a load-move stage, and a final stage. An
  ECO round splits slow nets, repairs setup by sizing to +10 ps, puts hold
  buffers at endpoint pins, and pulls a late launch in or moves a memory
  clock only where every pin whose hold the move costs stays repairable.
  After its incremental global route, each pin of a changed net gets guides
  in every GCell that it reaches. A round that changes at most 300 nets
  routes only those again in detail. The load-move stage moves loads on
  failing setup paths up their repeater trees, splits the nets still slow
  and delays the endpoints short of the hold margin, then routes every net
  again. The final stage swaps to SLVT the driver of a pin over the slew
  limit and the leaf buffers of port registers more than 30 ps after the
  port registers' mean.
- Sign-off: run r37, one `make signoff` from a clean checkout of 830c6ca in
  a single folder, passes every check (SIGNOFF PASS, 28 passed, no pending
  row), and its own checks pass 6 of 6. Setup +4.5 ps, hold in both modes at
  SS, TT and FF (+1.9 ps at FF the least), the output budgets, data and
  clock slew, the port-register spread (39.2 ps against 45.45 ps), routing
  rules, DRC in the sampled windows, LVS, IR drop (1.07%), equivalence,
  gate-level simulation with the three latencies measured on the final
  netlist (6, 17 and 4 cycles), power, the goals and the record. The
  constraints of both modes against the specification's port entries:
  sign-off's `sdc`, `constrained` and `exceptions` checks pass.
  `runs/signoff.csv` holds run r37's figures, and `signoff run --release`
  with them passed (28).
- The timing model's method: late and early Liberty files at SS, TT and
  FF, built from the block's own timing under the sign-off constraints.
  `make views` on run r37's layout (27 minutes) compared 339,444 arcs with
  the block and found none optimistic (margins 0.00 to 1.81 ps), and
  `make test-views` shows the comparison failing on a
  model with one hold arc made 0.5 ps optimistic (run r30's views).
- The correlation of the global route's estimate with the routed
  extraction (`make correlate`, review finding J3) on runs r30 and r31: no
  offset over every endpoint (setup mean -0.3 and -0.1 ps, SD 14.4 and
  14.0 ps), and the estimate's clock about 30 ps later at SS.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit af2f2bc, in 1,034 s (placement 948 s of it).
- No ECO patch or metal-change script of an earlier release is left over:
  the routed ECO, the load moves and both SLVT swaps are flow stages that
  `make` runs.

Open:

- Run r31, a clean checkout of b698a6c, stopped in its ECO. The router
  stopped on open guides (DRT-0218) in the first round, the fallback's
  global route of every net from the start left hold at -56.8 ps at FF, and
  the second round's incremental global route crashed (signal 11 in the
  router's pin access update). With the guides at pins (e7534a5) the first
  round routed past the guide check. In runs r34, r36 and r37 all four ECO
  rounds ran with neither the guide stop nor the crash.
- The delay buffers that the load-move stage puts at a moved register's
  inputs are counted from the slack before the move less the clock's
  shift, not timed again before routing.
- The margins are thin: hold at FF passes by +1.9 ps (``chk_data[128]`` to
  ``w_rx_data[128]``), setup by +4.5 ps, and data slew by 7.1 ps at FF
  (``_63988_/A``). The ECO's kept round read -8.6 ps on one path that only
  the load move repaired.
- The final stage's port-register guard (30 ps) is set against the flow's
  own port-register set, 1,095 registers on `core_clk`, whose mean at SS
  lay 10 ps later than that of sign-off's 1,006 in run r35.
- Run r34's M2 corner spacing marker came from the load-move stage's
  routing, whose own report counted no violation. It was not diagnosed, and
  the routing of the same stage in runs r35 and r37 has none.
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
- No run writes a value that a read-write register clamps (0 or above 63
  to `ACK_COALESCE`, below 16 or above 4095 to `ACK_TIMER`, below 64 to
  `REPLAY_TIMER`, above 4095 to `INIT_INTERVAL`), and none brings a NAK in
  the cycle in which a NAK control flit is granted (`nak_restore` in
  `window.sv`). Coverage lists these 6 lines and 12 branches as not
  reached, so a fault in them passes every run (bench guide, Lines the
  bench does not reach).
- The walk down the clock tree is written twice (`flow/cts.tcl`,
  `flow/clock_report.tcl`). Moving it into one procedure changes an input
  of the clock tree stage and every stage after it, so it waits for the
  next layout from the tree on.
