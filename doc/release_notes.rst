Release notes
=============

Release 1.6
-----------

Release 1.6 of ``forth_fec`` is the final layout of run r37, one ``make
signoff`` from a clean checkout of 830c6ca in a single new folder, and
views that ``make views`` wrote from it in 27 minutes. They compared
339,444 arcs of the timing model with the block and found none optimistic
(margins 0.00 to 1.81 ps). Its ``signoff run`` ended SIGNOFF PASS with 28 checks passing and no pending row, and the own
checks passed 6 of 6. ``signoff run --record`` on the same layout ended
SIGNOFF PASS with 27 checks passing, its ``record`` check N/A while it
writes, and left ``runs/signoff.csv`` unchanged, since every figure came
out as before. ``signoff run --release`` with those figures ended SIGNOFF
PASS with 28. The layout is release 1.5's: the ECO and
load-move databases are byte for byte those of runs r34, r35 and r36, and
every figure that ``runs/signoff.csv`` records equals run r35b's
(``runs/r37_clean_signoff.rst``).

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- The block is signed off on one clean ``make signoff`` (run r37), which
  also ran the bench below on the synthesized and final netlists and
  measured the three latencies on the final netlist (6, 17 and 4 cycles).
- The bench's ``ring`` run checks the spacing of ACKs at ``ACK_COALESCE``
  4 and 37: every ACK covers at least ``ACK_COALESCE`` deliveries and at
  most one more.
- The interface specification states the cycle in which a data flit counts
  as received as ``w_link_up`` rises: its header decode, five cycles after
  its last beat at ``e_rx``.

The figures are those of release 1.5 below, read again from run r37's
sign-off report.

Release 1.5
-----------

Release 1.5 of ``forth_fec`` is the final layout of run r35b, with the RTL
of release 1.4 and views that ``make views`` wrote from it in 27 minutes.
They compared 339,444 arcs of the timing model with the block and found
none optimistic (margins 0.00 to 1.81 ps). The ``signoff run`` of run r35b
ended SIGNOFF PASS with 28 checks passing and no pending row, and the own
checks passed 6 of 6. ``signoff run --record`` on the same layout wrote its
figures to ``runs/signoff.csv`` and ended SIGNOFF PASS with 27 checks
passing, since its ``record`` check reads N/A while it writes, and
``signoff run --release`` with those figures ended SIGNOFF PASS with 28.
The stages through detailed routing are those of run r34, a clean checkout
of f1d2dc3 whose inputs to them are unchanged. The ECO, the load moves, the
final stage, GDS and sign-off of commit fc98814 ran on a copy of that
``build/`` with ``make -o eco signoff``, and run r36 showed that this
flow's ECO and load moves give the same databases byte for byte from run
r34's routed database (``runs/r35_eco_pins_repair.rst``).

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The load-move stage splits the nets still over the slew limit less the
  margin, and delays the endpoints short of the hold margin, before it
  routes every net again. Run r34, a clean checkout of the release 1.4
  flow, had failed sign-off on one slow net and one hold pin that the ECO's
  kept round left and this stage carried to the final layout.
- The final stage swaps to SLVT the leaf buffers of port registers whose
  clock comes more than 30 ps after the port registers' mean at either
  corner, unless setup or hold would go below zero. On run r35b it swapped
  twelve, which took the port-register spread from 45.5 ps at TT in run r35
  to 39.2 ps at SS.
- The ECO and the load-move stage share their repair procedures
  (``flow/eco_procs.tcl``).
- The interface specification states the ring cycle that decides a
  ``BUSY`` answer and the window in which the reorder buffer drops a second
  copy of a flit.

Figures of run r35b
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r35b
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4 on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - +4.5 ps
   * - Hold, func and shift
     - slack at least 0
     - +3.8 ps at SS, +10.3 ps at TT, +1.9 ps at FF
   * - Output budgets
     - slack at least 0
     - +21.8 ps at SS
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 39.2 ps at SS, 28.1 ps at TT, 29.6 ps at FF
   * - Clock slew at TT
     - at most 60 ps
     - 27.9 ps
   * - Data slew
     - at most 320 ps
     - 312.9 ps at FF
   * - Static IR drop
     - at most 2.5% per rail
     - 1.07%
   * - Power
     - none
     - 152.6 mW (109.4 mW in the memories, an estimate)


Release 1.4
-----------

Release 1.4 of ``forth_fec`` is the final layout of run r33, a new layout
of the RTL with five receive and transmit rules mended, and views with a
timing model that is nowhere optimistic against the block. ``make views`` on it compared 339,444 arcs of the model with the block and
found none optimistic. Its ``signoff
run`` ended SIGNOFF PASS with 28 checks passing and no pending row, and the own
checks passed 6 of 6. Run r33 is not one ``make signoff`` from a clean
checkout. It reused run r30's databases through the ECO (a clean checkout
of commit e01893b through detailed routing, continued in the same folder
with the ECO of 08b53dd) and ran the load-move stage, the final stage, GDS
and sign-off of commit e2c3afd on them with ``make -o eco signoff``. Run
r31, a clean checkout with the tree stage's register move, stopped in its
ECO (``runs/r33_port_register.rst``).

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- A good flit that arrives right behind a failed copy of itself, and that
  the reorder buffer drops because the failed copy still fills its slot,
  now counts as missing, so the next stored flit ahead NAKs the gap with it
  (for example NAK 423 for 2) instead of leaving it to the far end's replay
  timer.
- ``CNT_UNCORRECTABLE`` counts idle flits, flits of unknown type and flits
  whose type field is damaged. They still never reach ``w_rx`` and never
  act on the link.
- ``w_tx_ready`` stays low while any marked flit waits for its resend, so a
  NAK accepted during resends no longer lets a new flit in ahead of them.
- The acknowledge state follows ``expected`` across a re-base, so no
  ACK-only control flit is sent without cause after an initialization.
- Requests after a core reset are exactly ``INIT_INTERVAL`` cycles apart
  from the first.
- The timing model is two Liberty files per corner, late and early, whose
  figures come from the block's own timing under the sign-off constraints
  (derates, uncertainty, and the drivers at the clock and input pins), with
  an earliest clock-to-output for hold. ``make views`` fails when any arc
  is optimistic, and ``make test-views`` shows it failing.
- The ECO routes every net globally from the start, and in detail again,
  when the router stops on guides that an incremental global route left
  open (DRT-0218).
- The clock tree stage moves any register that the tree builder left on a
  branch net to the nearest leaf buffer below it, and the load-move stage
  does the same on a layout built without it, with delay buffers at an
  input whose hold the later clock would cost.
- After each incremental global route, the ECO and the load-move stage give
  every pin of a changed net guides in each GCell that it reaches, so that
  the router no longer stops on open guides (DRT-0218) at a pin across a
  GCell edge.
- The final stage swaps the driver of a pin over the slew limit to the SLVT
  flavour of the same cell.
- ``make correlate`` compares the global route's estimate with the routed
  extraction at every endpoint.
- The interface specification states the register storage, the resets'
  restart edges, the initialization timer, the link-state edges, the NAK
  gap rule and the resend order as the block keeps them.

Figures of run r33
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r33
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4 on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - +7.7 ps
   * - Hold, func and shift
     - slack at least 0
     - +12.5 ps at SS, +11.6 ps at TT, +0.4 ps at FF
   * - Output budgets
     - slack at least 0
     - +19.3 ps at SS
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 40.1 ps at SS, 41.7 ps at TT, 41.1 ps at FF
   * - Clock slew at TT
     - at most 60 ps
     - 28.0 ps
   * - Data slew
     - at most 320 ps
     - 319.8 ps at FF
   * - Static IR drop
     - at most 2.5% per rail
     - 1.00%
   * - Power
     - none
     - 152.8 mW (109.4 mW in the memories, an estimate)


Release 1.3
-----------

Release 1.3 of ``forth_fec`` is the final layout of run r29, with the views
that ``make views`` wrote from it in 23 minutes. Run r29 is one ``make
signoff`` from a clean checkout of commit 5f295d8 in a new folder with an
empty ``build/``. **The block is signed off**: the ``signoff run`` of
``make signoff`` ended SIGNOFF PASS with 28 checks passing and no pending
row, and the own checks passed 6 of 6. ``signoff run --record`` on the
same layout wrote r29's figures to ``runs/signoff.csv`` and ended SIGNOFF
PASS with 27 checks passing, since its ``record`` check reads N/A while it
writes. ``signoff run --release`` on the same layout, with those figures
recorded, ended SIGNOFF PASS with 28. The release commit's flow is
5f295d8's, and only documents and ``runs/`` differ.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The layout is rebuilt by one commit's ``make signoff``, not made in the
  working tree from an earlier release's database.
- Each ECO round pulls the late launch register of a failing path one tree
  level in, as in the flow of release 1.2, but only where every pin whose
  hold the move costs stays repairable. The memory clock skew in the ECO
  follows the same rule (review finding F13).
- An ECO round that changes at most 300 nets routes only those again in
  detail, and routes every net again on a violation or an error.

Figures of run r29
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r29
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4; the bench passes on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - +5.5 ps
   * - Hold, func and shift
     - slack at least 0
     - +10.2 ps at SS, +13.1 ps at TT, +8.6 ps at FF
   * - Output budgets
     - slack at least 0
     - +21.6 ps at SS
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 39.4 ps at SS
   * - Clock slew at TT
     - at most 60 ps
     - 46.8 ps
   * - Data slew
     - at most 320 ps
     - pass (worst 287.3 ps at SS)
   * - Static IR drop
     - at most 2.5% per rail
     - 1.04%
   * - Routing rules, DRC (sampled windows), LVS
     - clean
     - pass
   * - Die area
     - at most 69,711 um2
     - 69,710 um2
   * - Power, from the workload's activity
     - none
     - 153.2 mW, of which 109.9 mW in the memories (an estimate, from their typical-only views and the limits' macro figures)
   * - SLVT share
     - at most 35% of instances
     - 4.6%

What stays open
~~~~~~~~~~~~~~~

- DRC is judged on the windows that the command samples, and the memories'
  timing and power come from their typical-only views.
- The memories' clocks are set by their setup paths, so review finding F1's
  15 ps tolerance against a fixed offset is not met and is no longer the
  measure.

Release 1.2
-----------

Release 1.2 of ``forth_fec`` is the final layout of run r22, with the views
that ``make views`` wrote from it. **The layout passes sign-off**: with no
pending row, ``signoff run --record`` on that layout ended SIGNOFF PASS with 27
checks passing, ``signoff run --release`` on it, with r22's figures
recorded in ``runs/signoff.csv``, ended SIGNOFF PASS with 28, and the own
checks passed 6 of 6.

The layout was built in the working tree, not by one ``make signoff`` from
a clean checkout. It is release 1.1's ECO database (run r19, three rounds
with commit d5d0d26's script) taken through one more ECO round with commit
51510ad's script (run r20) and one with 701cb99's (run r22), and then
through ``make final gds signoff`` in a clone of 701cb99. No single commit
rebuilds it. A clean checkout of 701cb99 (run r21), whose flow is HEAD's
without the launch pull-in of e72758f, ends its four ECO rounds at -8.3 ps
of setup and -3.5 ps of hold at FF. **The block is not
signed off by the project's own bar**, one ``make signoff`` from a clean
checkout: the flow does not yet reach such a layout by itself.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The routed ECO splits a slow net only where the far loads keep the setup
  slack for the buffer, and puts the first hold buffer of an endpoint that
  is slow or more than 80 um from its driver halfway along the wire.
- The ECO runs up to four rounds, saves each, and keeps the one with the
  best worst slack over setup and hold.
- Detailed routing of only the changed nets was tried and is not in the
  flow (``runs/r21_kept_rounds.rst``).
- After the release layout was built, commit e72758f made each ECO round
  pull a late launch register one tree level in. It is in the release
  commit's flow, and no release layout has been built with it.

Figures of run r22
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r22
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4; the bench passes on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - +4.2 ps
   * - Hold, func and shift
     - slack at least 0
     - +9.9 ps at SS, +11.0 ps at TT, +7.2 ps at FF
   * - Output budgets
     - slack at least 0
     - +10.5 ps at SS
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 41.3 ps at SS
   * - Clock slew at TT
     - at most 60 ps
     - 46.6 ps
   * - Data slew
     - at most 320 ps
     - pass
   * - Static IR drop
     - at most 2.5% per rail
     - 1.03%
   * - Routing rules, DRC (sampled windows), LVS
     - clean
     - pass
   * - Die area
     - at most 69,711 um2
     - 69,710 um2
   * - Power, from the workload's activity
     - none
     - 153.3 mW, of which 109.9 mW in the memories (an estimate, from their typical-only views and the limits' macro figures)
   * - SLVT share
     - at most 35% of instances
     - 4.6%

What stays open
~~~~~~~~~~~~~~~

- A clean checkout does not yet build a signed-off layout. The worst path
  of run r21 is the one that release 1.1 missed (``u_replay.rd_bank`` into
  ``e_tx_data[237]``), and 33 ps of its period go to a late launch clock.
- DRC is judged on the windows that the command samples, and the memories'
  timing and power come from their typical-only views.

Release 1.1
-----------

Release 1.1 of ``forth_fec`` was built by run r19: a clean checkout of
commit 0b32425 in a new folder with an empty ``build/``, through one
``make signoff`` and then ``make views``. Commit d5d0d26, which changes
``flow/eco.tcl`` alone, was pulled into the checkout while its global route
stage ran, so the ECO and every later stage ran with d5d0d26's scripts; the
stages before them read the same files in both commits. Commit 51510ad,
which changes the ECO again, came later and is not in the release.

**The block is not signed off.** The ``signoff run`` of ``make signoff``
ended in SIGNOFF FAIL for ``forth_fec`` with 25 checks passing: setup
missed by 36.9 ps on 2 of 19,332 endpoints, and the other failing items
were release 1.0's pending rows for hold, port-register skew and data slew,
under which nothing failed any more. With those rows removed and r19's
figures recorded in ``runs/signoff.csv``, ``signoff run --record`` on the
same layout ended SIGNOFF OPEN with 26 checks passing and only slack open.
The own checks passed 6 of 6, and ``make views`` wrote every view in 19
minutes.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock gates are balanced in both directions at the tree stage: a late
  gate is pulled in one level, and a delay buffer that overshoots is taken
  out again (review finding F7).
- No cell mirroring at placement and clock tree, so that placement repeats
  (F9).
- The routed ECO runs three rounds, splits nets that are slow on their
  extracted wires (F8), and repairs setup to +10 ps by sizing, threshold
  and pin swaps only (F10).

Figures of run r19
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r19
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4; the bench passes on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - -36.9 ps, 2 of 19,332 endpoints
   * - Hold, func and shift
     - slack at least 0
     - pass (+4.2 ps at SS, +11.0 ps at TT, +6.3 ps at FF)
   * - Output budgets
     - slack at least 0
     - pass
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 41.1 ps at SS
   * - Clock slew at TT
     - at most 60 ps
     - 46.4 ps
   * - Data slew
     - at most 320 ps
     - pass
   * - Static IR drop
     - at most 2.5% per rail
     - 1.04%
   * - Routing rules, DRC (sampled windows), LVS
     - clean
     - pass
   * - Die area
     - at most 69,711 um2
     - 69,710 um2
   * - Power, from the workload's activity
     - none
     - 153.2 mW, of which 109.9 mW in the memories (an estimate, from their typical-only views and the limits' macro figures)

What stays open
~~~~~~~~~~~~~~~

- Setup on 2 endpoints, worst -36.9 ps at ``e_tx_data[237]``, on a path
  of long wires behind an OAI21x1 that has no larger size. It stands in
  ``signoff/pending`` and is described in the README and in the record of
  runs r17 to r19.
- The memories' clocks are set by their setup paths, so review finding F1's
  15 ps tolerance against a fixed offset is not met and is no longer the
  measure.

Release 1.0
-----------

Release 1.0 of ``forth_fec`` was built by run r13: a clean checkout of
commit c0eca68 in a new folder with an empty ``build/``, through one ``make
signoff`` and then ``make views``. The flow in the release commit is the
same as c0eca68's. Only documents, ``signoff/pending`` and
``runs/signoff.csv`` differ.

**The block is not signed off.** The ``signoff run`` of ``make signoff``
ended in SIGNOFF FAIL for ``forth_fec``, with 24 checks passing and slack,
clocks, electrical and record failing. The record check failed only
because ``runs/signoff.csv`` still held an older run's figures, and the
release commit records r13's. ``signoff run --release`` on the same layout, with r13's figures recorded and the pending list renewed, ended SIGNOFF FAIL with 25 checks passing, because the release bars allow no open item: slack, clocks and electrical failed. The own checks passed 6 of
6, and ``make views`` wrote every view.

Contents
~~~~~~~~

- The RTL frozen at commit 1010fa8 (one later change, at 821faeb, corrects
  a simulation assertion and synthesizes to the same netlist), with the
  testbench, its twelve runs, coverage, mutants and the link protocol
  models.
- The constraints of both modes, ``constraints/func.sdc`` and
  ``constraints/shift.sdc``, and the flow's own ``constraints/flow.sdc``.
- The flow to GDS (``make signoff``) and the hand-off views (``make views``:
  GDS, LEF, Liberty at SS, TT and FF, netlists with and without
  physical-only cells, SPEF at each corner, the SDC as read, and the pin
  order), described in the integration notes.

Figures of run r13
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Run r13
   * - Throughput, transmit and receive
     - at least 256 Gb/s
     - 265.1 Gb/s
   * - Transmit, receive and retry latency
     - at most 8, 18 and 5 cycles
     - 6, 17 and 4, on the RTL and on the final netlist
   * - Setup, func, SS
     - slack at least 0
     - -20.9 ps, 28 of 19,332 endpoints
   * - Hold, func and shift
     - slack at least 0
     - -5.5 ps at FF (2 endpoints), -2.1 ps at SS (1), TT passes
   * - Output budgets
     - slack at least 0
     - pass
   * - Port-register skew
     - 5% of the period (45.5 ps) from the mean
     - 54.2 ps at SS and 48.1 ps at TT, 3 of 1,106 registers
   * - Clock slew at TT
     - at most 60 ps
     - 46.6 ps
   * - Data slew
     - at most 320 ps
     - 3 pins at SS (worst 338.1 ps), TT and FF pass
   * - Static IR drop
     - at most 2.5% per rail
     - 0.96%
   * - Routing rules, DRC (sampled windows), LVS
     - clean
     - pass
   * - Die area
     - at most 69,711 um2
     - 69,710 um2
   * - Power, from the workload's activity
     - none
     - 152.9 mW, of which 109.9 mW in the memories (an estimate, from their typical-only views and the limits' macro figures)

What stays open
~~~~~~~~~~~~~~~

Each item stands in ``signoff/pending`` with its figure and is described in
the README and the run record of runs r12 to r15.

- Setup on 28 endpoints, worst -20.9 ps. A second ECO round on the same
  database reached -9.2 ps at sign-off (run r15), but it is not part of the
  release flow.
- Hold on three endpoints, worst -5.5 ps at FF.
- Data slew on three pins at SS, at the inputs of ECO hold buffers.
- Port-register skew on three registers behind one clock gate.
- The memories' clocks are set by their setup paths, so review finding F1's
  15 ps tolerance against a fixed offset is not met and is no longer the
  measure.
