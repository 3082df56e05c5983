Run r37: one clean ``make signoff`` of the release 1.5 flow
============================================================

Run r37 is one ``make signoff`` from a clean checkout of 830c6ca in a new
folder with an empty ``build/``, at 4 threads and 8 for detailed routing,
on a machine with no earlier build. It ends SIGNOFF PASS with 28 checks
passing and no pending row, and the own checks pass 6 of 6. It is the
layout of release 1.6, and the first run of the flow since the RTL changed
that goes from a clean checkout to SIGNOFF PASS in a single folder.

Inputs
------

Against f1d2dc3 (run r34) the inputs to the stages through detailed
routing are unchanged; the ECO is that of 8a84291, the load-move stage that
of 8a84291 and the final stage that of fc98814, as in run r35b. From
fc98814 to 830c6ca only the bench (the ``ring`` run's ACK spacing check),
the pending file (emptied at 0763d7a) and documents changed.

Stages
------

::

  synth: done in 76 s
  5_place: done in 531 s
  6_cts: done in 603 s
  7_grt: done in 775 s
  8_route: done in 1938 s
  9_eco: done in 8040 s
  9_eco_pins: done in 2299 s
  final: done in 290 s
  gds: done in 16 s

The stages through detailed routing took 4,041 s (67 minutes), and the
whole ``make signoff``, sign-off and own checks included, 15,684 s (4 hours
21 minutes). Global route ended with no overflow on any layer (M3 the
fullest at 33.7%) and setup at -1.8 ps; detailed routing left no
violation. The ECO's four rounds read -8.6, -17.3, -21.3 and -16.4 ps and
kept round 1, as in runs r34 and r36. The load-move stage split 8 slow
nets, put in 225 endpoint delays, moved ``_76213_/B`` (90.4 um of detour
saved) and routed every net again with no violation. The final stage
swapped no driver for slew and 12 leaf buffers to SLVT::

  final: 1095 port registers on core_clk, slow mean 462.8, latest +34.0, earliest -40.1; fast mean 258.1, latest +36.4, earliest -28.7
  final: 12 leaf buffers swapped to SLVT, slow mean 459.9, latest +31.7, earliest -37.1; fast mean 256.8, latest +23.0, earliest -27.4

The same layout as release 1.5
------------------------------

``9_eco.odb`` has md5 48b9974e6c37e02afb178d3e92415988, that of runs r34
and r36, and ``9_eco_pins.odb`` 2bd4fc4b3212d8e3d71ae9763d0e5661, that of
runs r35 and r36. The final stage's log lines above are run r35b's, the
layout picture (``r37_final.png``) is byte for byte ``r35_final.png``,
and every figure that ``runs/signoff.csv`` records equals run r35b's
(sign-off's ``record`` check). Run r35b's final database was not kept, so
the final databases themselves were not compared.

Sign-off
--------

::

  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Worst paths and figures from its report:

- Setup, func, SS: +4.5 ps, ``fix_data[92]`` to ``u_rx_check.s15_tree[49]``.
- Hold: +3.8 ps at SS (``e_rx_data[213]`` to ``in_data[213]``), +10.3 ps
  at TT, +1.9 ps at FF (``chk_data[128]`` to ``w_rx_data[128]``), the same
  in the shift mode.
- Output budgets, SS: +21.8 ps (``e_tx_data[66]``).
- Port-register spread: 39.2 ps at SS, 28.1 ps at TT, 29.6 ps at FF
  (at most 45.45 ps).
- Clock slew, TT: 27.9 ps. Data slew: 312.9 ps at FF on ``_63988_/A``.
- Routing rules: no violation, no open or short among 71,914 signal nets.
- DRC: the deck ran 258 rules on 146 of the die's 726 windows and its
  item passed; 51,941 markers lie in 15 rules that stock blocks break too,
  which the command does not judge.
- IR drop: 1.02% on VDD, 1.07% on VSS. Power 152.6 mW, 109.4 mW of it in
  the memories (an estimate from their typical views).

Gate-level simulation ran the bench of 830c6ca, with the ``ring`` run's
ACK spacing check, on the synthesized and the final netlist: 12 runs from
four starting states each, all BENCH PASS. On the final netlist the ring
run read steps of exactly 4 (88 steps) and 37 (13 steps), and the workload
run measured transmit, receive and retry latencies of 6, 17 and 4 cycles.

Record and views
----------------

On the same layout ``signoff run --record`` ended SIGNOFF PASS with 27
checks passing (its ``record`` check N/A while it writes) and wrote
``runs/signoff.csv`` with the same content as before. ``signoff run --release`` then ended SIGNOFF PASS with 28.
``make views`` took 1,600 s and compared 339,444 arcs of the timing model
with the block at SS, TT and FF::

  views: model comparison PASS, 339444 arcs, none optimistic by more than 0.001 ps

The margins ran from 0.00 to 1.81 ps, as on run r35b's views.

Not done
--------

Run r35b's final database was not kept, so the final databases of the two
runs were compared only through their pictures and sign-off figures. The
bench gaps that coverage lists (the clamps of the read-write registers and
the ``nak_restore`` selections) are the same as before this run.
