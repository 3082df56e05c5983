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

![placed layout](runs/r03_place.png)

The picture is the placed design of run r03 (macros dark, flops grey, logic
blue): reorder banks in the west third, replay banks in the east third, the
receive delay pair in the middle, and the central channel that carries both
buses.

## Targets and results

| Target | Bound | Result | Source |
|---|---|---|---|
| New-flit throughput, transmit | at least 256 Gb/s | 265.1 Gb/s | bench `workload`, commit 08e8f2e |
| New-flit throughput, receive | at least 256 Gb/s | 265.1 Gb/s | bench `workload`, commit 08e8f2e |
| Transmit latency | at most 8 cycles | 6 | bench `workload`, commit 08e8f2e |
| Receive latency | at most 18 cycles | 17 | bench `workload`, commit 08e8f2e |
| Retry latency | at most 5 cycles | 4 | bench `workload`, commit 08e8f2e |
| core_clk 909 ps at SS, 5% OCV, 30 ps uncertainty | slack no worse than -45 ps at placement | -6.1 ps (5 endpoints, TNS -17.5 ps) | run r03, commit 70c8e5c |
| Instances | about 50,000 | 54,373 cells at synthesis, 70,006 placed with taps and repair buffers | run r03 |
| SLVT share | at most 35% | 0.3% of placed instances | run r03, own count |
| Static IR drop | at most 2.5% per rail | not measured yet | |
| Hold at FF | no violation | not measured yet | |

The bench figures come from RTL simulation and the timing from placement with
ideal clocks. The design has not been through a clock tree or routing, and
`signoff` has been run only on its lock, design, bench and mutants groups and
in its early mode, so nothing here is signed off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: bench through `signoff`, the flow through global placement, the early sign-off check and the placed-design check. |
| `make setup` | Builds the release's memory set under `build/mem/` from the installed kit, without the withdrawn 256x256 shape. |
| `make synth`, `make place` | Synthesis and the flow stages up to placement, each saving its database under `build/flow/`. |
| `make model` | The Murphi protocol models (needs `rumur`; outside CI). |
| `make test-checks` | Shows that the project's own checks fail on bad inputs. |

`signoff` (the installed sign-off command) is a tool that the project needs.
Its limits are in `signoff/forth_fec.limits.toml` and the configuration is
`signoff/forth_fec.toml`. Items that do not pass yet are listed in
`signoff/pending`.

## Documents

- `doc/interface.rst`: ports, flit layout, link rules, registers, ring and resets.
- `doc/plan.rst`: units, pipelines, memories, clocks and floorplan.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/runs.rst`: the run table and a record of each run.

## Status

Closed: the full RTL of every unit with its 18 macros, the specification and
review table, the reference and protocol models, a bench whose twelve runs
pass through `signoff` (with mutants caught above the bars), and placement at
909 ps within the slack target (run r03).

Open:

- Clock tree, routing, GDS and a whole `signoff run` in both modes. A first
  trial of the clock tree and global route (run r04) left -53.3 ps after the
  tree and 5,562 overflow at the replay end of the channel.
- Coverage in CI, gate-level runs of the bench, the scan shift simulation and
  the four-state reset simulation.
- The early sign-off check's `sdc` items where the specification's limits give
  no port entry (scan outputs in func, clock pins, functional ports in shift),
  listed in `signoff/pending`.
- CI takes about 40 minutes, mostly placement, against an aim of 20. A clean
  clone of commit 08d80d8 with an empty HOME ran `.ci/run` to the end and
  repeated r03 exactly (-6.1 ps, TNS -17.5 ps).
