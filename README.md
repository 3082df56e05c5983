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

![routed layout](runs/r22_final.png)

The picture shows the cells of run r22's final layout (macros dark, flops
blue, logic grey, buffers green, fill light grey): the reorder banks in the
west third, the replay banks in the east third, the receive delay pair in
the middle and the central channel that carries both buses.

Release 1.2 (see `doc/release_notes.rst`) is a layout that **passes
sign-off**: with no pending row, `signoff run --record` on it ended
SIGNOFF PASS with 27 checks passing, `signoff run --release` SIGNOFF PASS
with 28, and the own checks passed 6 of 6. Its layout is run r22's, built
in the working tree: release 1.1's ECO database (run r19) taken through one
more ECO round with commit 51510ad's script (run r20) and one with
701cb99's (run r22), then through `make final gds signoff` in a clone of
701cb99. No single commit's `make signoff` rebuilds it, and the views and
integration notes come from it. **The block is not signed off by the
project's own bar**, one `make signoff` from a clean checkout, which four
clean checkouts have missed (setup: r13 -20.9 ps, r19 -36.9 ps, r21
-8.3 ps, r26 -16.2 ps, the last with hold -10.9 ps at FF as well).

The flow does not yet reach a signed-off layout from a clean checkout.
Run r26, a clean checkout of eb24dd5 (with e72758f's launch pull-in)
through one `make signoff`, kept the first of its four ECO rounds and
ended SIGNOFF FAIL on slack alone: setup -16.2 ps on 15 endpoints and hold
-4.2 ps at SS and -10.9 ps at FF. Its later rounds met setup and lost
hold: the first round pulled `u_reorder.out_buf` in by 40 ps and the
second moved a reorder memory's clock 41 ps later, which left -30.2 ps of
hold at SS into that memory with no setup slack for a delay buffer
(`runs/r26_hold_checks.rst`). Commit 38fcfd3 makes both moves only where
every pin whose hold they cost stays repairable. Its ECO on r26's routed
database (trial t28, in a clone of 38fcfd3 with r26's stage databases)
kept its fourth round (-24.2, -3.7, -2.0 and +5.5 ps over setup and hold
on the rounds' extractions) and its `make final gds signoff` ended
**SIGNOFF PASS** with no pending row (28 passed; setup +5.5 ps, hold
+8.6 ps, port-register spread 39.4 ps). That is not the bar, since its
stages before the ECO are r26's databases; a clean checkout of 38fcfd3
(or of e4f4ed1, which changes no behaviour) has not been run. The RTL is frozen
at commit 1010fa8 with the outline of `flow/outline.txt` (the one later RTL change, at 821faeb,
corrects a simulation assertion and synthesizes to the same netlist). The
figures in the table come from run r22 unless a column says otherwise.

## Targets and results

| Target | Bound | r22 (release 1.2) | r19 (release 1.1) | Source |
|---|---|---|---|---|
| New-flit throughput, transmit and receive | at least 256 Gb/s | 265.1 Gb/s | 265.1 Gb/s | `signoff` bench and goals |
| Transmit, receive and retry latency | at most 8, 18 and 5 cycles | 6, 17 and 4 | 6, 17 and 4 | `signoff` bench and goals |
| Bench on the synthesized and final netlists | passes | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.5% and 97.9% | 99.5% and 97.9% | `signoff` coverage |
| Setup, core_clk 909 ps, SS, 5% OCV | slack at least 0 | +4.2 ps | -36.9 ps, 2 endpoints | `signoff` slack |
| Output budgets, SS | slack at least 0 | +10.5 ps | +14.9 ps | `signoff` slack |
| Hold, func and shift, SS, TT and FF | slack at least 0 | +9.9 ps SS, +11.0 ps TT, +7.2 ps FF | +4.2 ps SS, +11.0 ps TT, +6.3 ps FF | `signoff` slack |
| Clock slew at register pins, TT | at most 60 ps | 46.6 ps | 46.4 ps | `signoff` clocks |
| Port-register skew | within 5% of the period (45.5 ps) of the mean | 41.3 ps | 41.1 ps | `signoff` clocks |
| Data slew | at most 320 ps | passes | passes | `signoff` electrical |
| Routing rules on the database | none | passes | passes | `signoff` routing |
| Static IR drop | at most 2.5% per rail | 1.03% | 1.04% | `signoff` ir |
| DRC | no class beyond a stock block's | passes in the sampled windows | passes in the sampled windows | `signoff` drc |
| LVS (pins and nets, no device deck for ASAP7) | clean | passes | passes | `signoff` lvs |
| Die area | at most 69,711 um2 | 69,710 um2 | 69,710 um2 | `signoff` goals |
| Power, from the workload's activity | none | 153.3 mW (109.9 mW in the memories, an estimate) | 153.2 mW | `signoff` power |
| SLVT share | at most 35% of instances | 4.6% | 4.6% | own check |
| Own checks (scan shift, reset X, SLVT, outline, withdrawn macro, clock-slew constraint) | pass | 6 of 6 | 6 of 6 | `make own-checks` |
| Verdict | SIGNOFF PASS | SIGNOFF PASS (`--record`, no pending row) | SIGNOFF OPEN (`--record`, setup pending) | `signoff run` |

Paths that touch the memories are timed with the memories' typical-only
views, so those figures are estimates, as is the power of the memories.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: protocol model tests, bench, mutants and coverage through `signoff`, side by side with the flow through placement, then the early sign-off check, the placed-design check and the tests of the project's own checks. It ends with a table of the parts and their times, and passed all eight parts in 1,277 s through `.ci/run` in a clean clone with an empty HOME at commit 8594765, beside two flow runs (974 s alone at e755749). |
| `make setup` | Builds the release's memory set and the run-time libraries under `build/`, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the stages up to placement, each saving its database under `build/flow/`. |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The clock tree, global route, detailed route, the ECO on the routed database, fill and final views, and the GDS. |
| `make signoff` | Builds from a clean checkout to GDS, runs `signoff run signoff/forth_fec.toml`, then the own checks. Run r26 took 5 hours 6 minutes (4 threads, 8 for detailed routing, four ECO rounds, beside other runs), and `make views` takes about 20 more. |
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

Closed, on release 1.2's layout (run r22) unless said otherwise:

- Sign-off: SIGNOFF PASS with no pending row (`signoff run --record`, 27
  checks passing, lock checked in the project's folder), and the own checks
  6 of 6. `signoff run --release` on the same layout, with r22's figures
  recorded, ended SIGNOFF PASS with 28 checks passing.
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
  best is kept (slow nets split, setup repaired by sizing to +10 ps, hold
  buffers at endpoint pins, every net routed again), detailed routing with
  no router violation, fill and streaming, run end to end by r21 and r26
  (eb24dd5, with the launch pull-in). The flow's final setup and
  fast-corner hold figures equal sign-off's (r21, r26). From 8594765 a
  round that changes at most 300 nets routes only those again in detail,
  and from 38fcfd3 the launch pull-in and the memory skew in the ECO keep
  every pin whose hold they cost repairable; neither has been through a
  clean checkout (see Open).
- The constraints of both modes against the specification's port entries:
  sign-off's `sdc`, `constrained` and `exceptions` checks pass.
- Setup (+4.2 ps), hold in both modes at SS, TT and FF, the output budgets,
  data slew, clock slew and the port-register spread (41.3 ps against
  45.5 ps).
- Routing rules, DRC in the sampled windows, LVS, IR drop (1.03%),
  equivalence, gate-level simulation, power and the goals.
- `make views` builds the hand-off views from the final database, and
  `doc/integration.rst` describes them; release 1.2's views were built
  from run r22's layout.
- Placement repeats: two clean checkouts of commit 0964183 wrote
  byte-identical placed databases (`runs/r17_balance_eco.rst`), and run
  r21's stages up to the routed extraction read what r19's did.
- CI passed all eight parts through `.ci/run` in a clean clone with an
  empty HOME at commit 8594765, in 1,277 s beside two flow runs.

Open:

- A clean checkout does not yet build a signed-off layout, so the project's
  own bar (one `make signoff` from a clean checkout) is not met. Run r26
  (eb24dd5) ended its `signoff run` SIGNOFF FAIL on slack alone: setup
  -16.2 ps on 15 endpoints (`u_reorder.read_pending` into a reorder
  memory's `ce_in`), hold -4.2 ps at SS and -10.9 ps at FF, in both modes
  (`runs/r26_hold_checks.rst`). Run r21 (701cb99) had ended at -8.3 ps of
  setup and -3.5 ps of hold at FF. Detailed routing of every net in each
  ECO round moves long-wire paths by tens of ps, and routing only the
  changed nets stopped at two million violations with more than 3,000
  changed nets (`runs/r21_kept_rounds.rst`). `signoff/pending` is empty,
  since release 1.2's layout passes with no row, so a clean `make signoff`
  that misses setup or hold ends in SIGNOFF FAIL.
- Commit 8594765's local routing of rounds with at most 300 changed nets
  has routed two such rounds, both in trial t28: the third (147 changed
  nets, 1,053 violations after the first pass and none after the fourth)
  and the fourth (12 nets, none after the second). Run
  r27, a clean checkout of 8594765, counted every net of a cell with any
  pin change and so routed every net in each round; it was stopped.
- Commit 38fcfd3's hold checks on the ECO's clock moves have run only as
  trial t28 on r26's routed database, which ended SIGNOFF PASS with no
  pending row (setup +5.5 ps, hold +8.6 ps). Until a clean checkout of
  it passes, the block is not signed off by the project's bar.
- Memory clocks (review finding F1): each memory is placed by its setup
  paths rather than balanced on its registers, so the reorder memories
  arrive well after their registers at SS by design. The finding's 15 ps
  tolerance against a fixed offset is not the measure any more
  (`doc/design_review.rst`).
- DRC is judged on the windows that the command samples.
- The port register strips were tried and taken out (run r10a): they
  congested global route.
