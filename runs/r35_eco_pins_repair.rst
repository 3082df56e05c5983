Run r35: slew and hold repair in the load-move stage
=====================================================

Run r34's sign-off failed on three items that its ECO had left behind and
its load-move stage had carried to the final layout: 15 loads of
``net25002`` at up to 352.5 ps at FF, hold at FF -0.16 ps on
``u_tx_ecc.acc_plain[8]/SI``, and one M2 corner spacing marker on
``net18553``. Run r35 is the layout of release 1.5 and ends SIGNOFF PASS.

Cause and fix
-------------

The ECO ranks its rounds by setup and hold and kept round 1 (-8.6 ps),
which had left ``net25002`` at 395 ps. The load-move stage started from that
round, moved one pin, routed every net again and did no slew or hold
repair. Commit 8a84291 makes the load-move stage run the ECO's own slow-net
split and endpoint delays on its extracted wires before it routes every net
again, leaving alone the nets and pins of the loads that it moves. The
procedures moved to ``flow/eco_procs.tcl``, which the ECO sources too.
Ranking ECO rounds by slew as well was not done, since no round of run r34
was free of slew violators (24, 10, 12 and 12).

The M2 marker was present in run r34's load-move database but not in the
ECO round that it started from, so it came from that stage's routing, whose
own report counted no violation. ``drt::check_drc`` on the database found
the same marker at the same place. Run r35's routing of the same stage does
not have it, and it was not diagnosed further.

Runs
----

Run r35 is a clone of 8a84291 whose ``build/`` started as a copy of run
r34's (a clean checkout of f1d2dc3), run with ``make -o eco signoff``, so
the load-move stage, the final stage, GDS and sign-off ran. Run r36, a
clone of the same commit on another copy of r34's ``build/``, ran ``make
signoff``: every stage through detailed routing was up to date, and the ECO
ran again with the shared procedures. Its ``9_eco.odb`` was byte for byte
r34's (md5 48b9974e...), and its ``9_eco_pins.odb`` byte for byte r35's
(md5 2bd4fc4b...). Run r36 was stopped in its sign-off, since its final
stage was the earlier one.

The load-move stage took 48 minutes (detailed routing 37)::

  eco: net25002 split, 32 of 56 loads behind eco_pins_slew_8
  eco_pins: 8 slow nets split
  eco_pins: 225 endpoint delays (12 of them halfway along a slow or long wire), 7 endpoints without setup slack for one
  eco_pins: _76213_/B moved from net14595 to _12067_, 2.9 um from its driver, a detour of 90.4 um saved
  eco_pins: 1 load pins moved, 467 nets changed
  eco_pins: every net routed again, no violation

The seven endpoints without setup slack read +1.1 to +6.8 ps of hold.

Sign-off of r35 (8a84291) passed slew, hold and routing, and failed the
three pending rows of run r34, which no longer matched anything, and the
port-register spread at TT::

  fail port_skew/func/TT/core_clk: 0.045496 ns (at most 0.04545), u_tx_stamp.s1_data[65]$_DFF_P_/CLK at 0.3684, mean 0.3229; 1 of 1107 port registers over

Run r34 had passed the same item with the same register at 45.34 ps. Its
leaf buffer and eleven others hang on one branch net,
``clknet_5_21__f_core_clk_regs``, whose driver sits 75 um east of them. The
wire adds about 52 ps at SS ahead of the leaves (45 ps on the neighbouring
branch). Commit fc98814 makes the final stage swap to SLVT the leaf buffers
of port registers that come more than 30 ps after the flow's port-register
mean at either corner, and take a swap back if it costs setup or hold below
zero. The flow's port-register set holds 1,095 registers on ``core_clk``
and sign-off's 1,006, whose mean sat 10 ps earlier at SS, so the guard is
30 ps against sign-off's 45.45 ps. The stage also reads the wires before
the constraints, since the port budgets come from the clock on the wires.

Run r35b is the final stage, GDS and sign-off of fc98814 (with the pending
rows removed at 0763d7a) in run r35's folder::

  final: 1095 port registers on core_clk, slow mean 462.8, latest +34.0, earliest -40.1; fast mean 258.1, latest +36.4, earliest -28.7
  final: 12 leaf buffers swapped to SLVT, slow mean 459.9, latest +31.7, earliest -37.1; fast mean 256.8, latest +23.0, earliest -27.4
  SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed 6 of 6 (SLVT share 6.0%). On the same layout
``signoff run --record`` wrote the figures to ``runs/signoff.csv`` (SIGNOFF
PASS, 27 passed, the record check N/A while it writes), ``signoff run
--release`` then ended SIGNOFF PASS with 28, and ``make views`` took 27
minutes and found none of 339,444 model arcs optimistic (margins 0.00 to
1.81 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35b
   * - Setup, func, SS
     - +1.7 ps
     - +4.5 ps
   * - Hold, FF
     - -0.16 ps
     - +1.9 ps
   * - Worst data slew, FF
     - 352.5 ps
     - 312.9 ps
   * - Port-register spread, SS, TT, FF
     - 44.0, 45.3, 44.1 ps
     - 39.2, 28.1, 29.6 ps
   * - Routing rules
     - 1 M2 corner spacing
     - none
   * - Verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 28 passed

Both columns come from sign-off's reports of the two runs.

Not done
--------

Run r35b is not one ``make signoff`` from a clean checkout. The stages
through detailed routing are run r34's, from a clean checkout of f1d2dc3
whose inputs to those stages are unchanged at fc98814, and run r36 showed
that the ECO and the load-move stage of this flow give the same databases
byte for byte. The final stage and sign-off of a clean checkout of
fc98814 were not run.
