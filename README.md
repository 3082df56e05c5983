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

![routed layout](runs/r19_final.png)

The picture shows the cells of run r19's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

The design is **not signed off**: one class is open. Release 1.1 (see
`doc/release_notes.rst`) is run r19, a clean checkout of commit 0b32425
taken through one `make signoff` and `make views`, into which commit
d5d0d26 (the ECO script alone) was pulled while global route ran, so that
its ECO and later stages ran with d5d0d26's scripts. Its whole `signoff
run` ended in SIGNOFF FAIL with 25 checks passing: setup missed by 36.9 ps
on 2 of 19,332 endpoints, and every other failing item was a pending row
of release 1.0 under which nothing failed any more (hold, port-register
skew and data slew now pass). With those rows removed and r19's figures
recorded, `signoff run --record` on the same layout ended SIGNOFF OPEN
with 26 checks passing and only slack open. The RTL is frozen at commit
1010fa8 with the outline of `flow/outline.txt` (the one later RTL change,
at 821faeb, corrects a simulation assertion and synthesizes to the same
netlist). The figures in the table come from run r19 unless a column says
otherwise. The ECO changed twice after r19 (commits 51510ad and 2b60a62);
one more round with 51510ad's script on r19's database read -4.3 ps on one
endpoint at sign-off (run r20, see Status), and the flow at HEAD has not
been through a full run.

## Targets and results

| Target | Bound | r19 (release 1.1) | r13 (release 1.0) | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency | at most 8, 18 and 5 cycles | 6, 17 and 4 | 6, 17 and 4 | `signoff` bench and goals |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | -36.9 ps, 2 endpoints | -20.9 ps, 28 endpoints | `signoff` slack |
| Output budgets, SS | slack at least 0 | passes (+14.9 ps) | passes | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | passes (+4.2 ps SS, +11.0 ps TT, +6.3 ps FF) | -5.5 ps (FF), 2 endpoints; -2.1 ps (SS), 1 | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 46.4 ps | 46.6 ps | `signoff` clocks |
| Port-register skew | within 5% of the period (45.5 ps) of the mean | 41.1 ps | 54.2 ps, 3 registers | `signoff` clocks |
| Data slew | at most 320 ps | passes | 338.1 ps at 3 pins (SS) | `signoff` electrical |
| Routing rules on the database | none | passes | passes | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 1.04% | 0.96% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes in the sampled windows | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| Power, from the workload's activity | none | 153.2 mW (109.9 mW in the memories, an estimate) | 152.9 mW | `signoff` power |
| SLVT share | at most 35% of instances | 4.6% | 3.5% | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |

Paths that touch the memories are timed with the memories' typical-only
views, so those figures are estimates, as is the power of the memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed all eight parts in 1,461 s through `.ci/run` in a clean clone with an empty HOME at commit d5d0d26, beside two flow runs (974 s alone at e755749). |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. Run r19 took 3 hours 41 minutes (4 threads, 8 for detailed routing, beside other runs), and `make views` 19 more. |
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

Closed, on release 1.1's layout (run r19) unless said otherwise:

- The RTL of every unit with its 18 macros, frozen at commit 1010fa8. The
  bench's twelve runs pass on the RTL and on both netlists, coverage is in
  CI, and the mutants are caught above the bars with two survivors that
  change no port (see the bench guide). The link protocol model follows
  the specification's form of the initialization rules and passes.
- The outline at 53% utilization (323.136 x 215.730 um die), derived in the
  plan from the r05 placement and now a locked goal.
- The constraints of both modes against the specification's port entries:
  sign-off's `sdc`, `constrained` and `exceptions` checks pass.
- Hold in both modes at SS, TT and FF, the output budgets, data slew,
  clock slew and the port-register spread (41.1 ps against 45.5 ps).
- Routing rules, DRC in the sampled windows, LVS, IR drop (1.04%),
  equivalence, gate-level simulation, power and the goals.
- The flow to GDS, each stage saving its database: scan chains, a clock
  tree whose clock gates are balanced in both directions, a clock branch
  for each memory bank with a driver at each memory, memories and capture
  registers skewed for setup, port buffers, hold repair after the tree and
  after global route, and a routed ECO of three rounds (slow nets split,
  setup repaired by sizing to +10 ps, hold buffers at endpoint pins, every
  net routed again), detailed routing with no router violation, fill and
  streaming. The flow's final setup and fast-corner hold figures equal
  sign-off's, and its hold at SS is within 0.3 ps of it.
- Placement repeats: two clean checkouts of commit 0964183 wrote
  byte-identical placed databases (`runs/r17_balance_eco.rst`).
- `make views` builds the hand-off views from the final database, and
  `doc/integration.rst` describes them; release 1.1's views were built by
  run r19.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit d5d0d26, in 1,461 s beside two flow runs.

Open, in `signoff/pending` with its figure (run r19):

- Setup: -36.9 ps on 2 endpoints. The worst runs from `u_replay.rd_bank`
  into the east output register `e_tx_data[237]` through `_64533_`, an
  OAI21x1 with no larger size in the kept libraries that drives 12.7 fF of
  wire. The path read -9.5 ps after the second ECO round and grew by 27 ps
  when the third round routed every net again; the ECO's setup repair only
  sizes cells, since the nets it makes carry no wire until the next
  extraction (review finding F10).

After the release, run r20 took r19's ECO database through one more ECO
round with commit 51510ad's script (hold buffers of far or slow endpoints
start halfway along the wire, review finding F8), in the working tree. A
whole `signoff run` on its final layout ended SIGNOFF OPEN with 27 checks
passing: setup missed by 4.3 ps on one endpoint (`u_window.nak_slot_wrap`),
through a buffer that the round's split had put ahead of 7 far loads, and
everything else passed. The split's setup check charges that buffer again
at HEAD, a change that has not been run. Neither r20 nor HEAD's flow has
been through a clean checkout.

Other open points:

- Memory clocks (review finding F1): each memory is placed by its setup
  paths rather than balanced on its registers, so the reorder memories
  arrive well after their registers at SS by design. The finding's 15 ps
  tolerance against a fixed offset is not the measure any more
  (`doc/design_review.rst`).
- DRC is judged on the windows that the command samples.
- The port register strips were tried and taken out (run r10a): they
  congested global route.
- Run r19 is a clean checkout of 0b32425 with d5d0d26 pulled in before its
  ECO, not one commit end to end; the stages before the ECO read the same
  files in both commits.
