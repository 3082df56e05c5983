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

![placed layout](runs/r01_place.png)

The picture is the first placement (run r01): reorder banks in the west
third, replay banks in the east third, the receive delay pair in the middle,
and the central channel that carries both buses.

## Targets and results

| Target | Bound | Result | Source |
|---|---|---|---|
| New-flit throughput, transmit | at least 256 Gb/s | 265.1 Gb/s | bench `workload`, commit named in runs/runs.rst |
| New-flit throughput, receive | at least 256 Gb/s | 265.1 Gb/s | bench `workload` |
| Transmit latency | at most 8 cycles | 6 | bench `workload` |
| Receive latency | at most 18 cycles | 17 | bench `workload` |
| Retry latency | at most 5 cycles | 4 | bench `workload` |
| core_clk at SS, 5% OCV, 30 ps uncertainty | 909 ps, placed slack no worse than -45 ps | -78.2 ps at placement | run r01 |
| Instances | about 50,000 | 51,589 at synthesis | run r01 |
| SLVT share | at most 35% | not measured yet | |
| Static IR drop | at most 2.5% per rail | not measured yet | |

The bench figures come from the RTL simulation. Nothing here has been
signed off: the design has not been routed, and `signoff` has been run only
on its lock, design and bench groups.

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
`signoff/pending` and `tb/pending`.

## Documents

- `doc/interface.rst`: ports, flit layout, link rules, registers, ring and resets.
- `doc/plan.rst`: units, pipelines, memories, clocks and floorplan.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/runs.rst`: the run table and a record of each run.

## Status

Open work is listed in the status section of `runs/runs.rst`.
