Runs r21 to r24: a fifth ECO round, routing only the changed nets, kept rounds, launch pull-in
==============================================================================================

Release 1.1 (run r19) left setup open at -36.9 ps on 2 endpoints, and run
r20, a fourth ECO round on r19's database in the working tree, at -4.3 ps
on 1. This record gives a fifth round on that database taken to sign-off
(run r22), two trials of detailed routing that keeps the wires of the
unchanged nets (a trial on r20's database and run r23), and run r21, a
clean checkout of commit 701cb99 through ``make signoff``, whose ECO keeps
the best of four rounds, and a round that pulls in late launch registers
(trial eco24, taken to sign-off as run r24). Threads were 4, with 8 for detailed routing except
where a row says otherwise.

Run r22: a fifth round on r20's database
----------------------------------------

The ECO stage of commit 701cb99 (the charged split of 2b60a62 and the
kept-round bookkeeping, ``FLOW_ECO_ROUNDS=1``) ran on r20's ECO database in
the working tree, beside run r21's early stages (2,378 s). The round split
one net (6 of ``net12128``'s 26 loads behind a BUFx6f), resized 11 cells
(10 of them threshold swaps) with 3 pin swaps, put 47 endpoint delays (2 of
them halfway along a slow or long wire; 2 endpoints had no setup slack for
one) and changed 130 nets. Detailed routing of every net ended with no
violation. The round's own extraction read:

.. list-table::
   :header-rows: 1

   * - The flow's extraction
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
   * - r19, after its third round
     - -36.9 / -39.9
     - +2.2 / +6.3
   * - r20, a fourth round
     - -4.3 / -4.3
     - +9.7 / +7.6
   * - r22, a fifth round
     - 0 endpoints below 0 (worst +4.2 at the final stage)
     - +9.9 / +7.2

The round's database went through ``make final gds signoff`` in a clone of
701cb99 whose stages up to the ECO were r19's (run r22). The whole
``signoff run`` ended::

    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row forth_fec:slack:setup/func/SS: remove the row
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.004206, recorded as -0.03693 (within 0.0182)
    SIGNOFF FAIL forth_fec (not signed off): 26 passed; failed: slack, record

Every check passed on the layout itself: setup +4.2 ps at SS, hold +9.9 ps
at SS, +11.0 ps at TT and +7.2 ps at FF in both modes, the port-register
spread 41.3 ps, IR drop 1.03%, power 153.3 mW, routing, DRC in the sampled
windows, LVS, and the own checks 6 of 6. The two failures are the
bookkeeping of release 1.1: its pending setup row, under which nothing
fails any more, and its recorded setup figure.
With the pending list empty and r22's figures written by ``--record``, a
second whole ``signoff run`` on the same layout (in the clone, 21 minutes,
beside run r21's ECO) ended::

    PASS  slack        36 of 36 items passed, 438 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS forth_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same layout then ended::

    SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff run --only lock`` in the project's folder passed 2 of 2.

Run r22 is a layout built in the working tree by five ECO rounds of three
scripts (d5d0d26 for r19's three, 51510ad for r20's, 701cb99 for the
fifth); no single commit's ``make signoff`` from a clean checkout builds
it. It shows that the frozen RTL, the outline and this clock tree close.

Routing only the changed nets
-----------------------------

Each ECO round routes every net again in detail on the kept guides. That
moves long-wire paths by tens of ps a round: r19's path into
``e_tx_data[237]`` read -9.5 ps after its second round and -36.9 ps after
its third, with no cell on it changed. Review finding F2 asked for routing
only the changed nets.

Trial on r20's database (working tree, 6 threads, beside run r21). The
script put 40 BUFx2 at register D pins spread over the die, legalized only
them, routed the 80 changed nets globally, destroyed only their wires and
ran ``detailed_route``. The router's lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    trial: detailed_route 1110 s, routed 1
    trial: 13 of 74235 unchanged nets have a different wire length

Routing every net again after r20's round had ended its first pass at
24,846 violations. A first attempt of this trial was stopped by its memory
guard (available memory under 5 GB) in the second pass.

Run r23 (commit a788dcc): the ECO stage with only the changed nets' wires
dropped, on run r21's routed database (the same database as r19's: both
read -43.1 / -720.6 ps), beside run r21's ECO. Its first round delayed 1,120
endpoints and resized cells as r21's did. It counted a cell as changed when
any of its pins had another net, and then took all that cell's nets, so each
register that got a hold buffer brought its clock net in: 9,450 changed nets
against the 3,116 that r21 counted by master and location. The router's
first pass::

    Completing 20% with 0 violations.
    Completing 30% with 1234878 violations.
    Completing 50% with 2010105 violations.
    Completing 60% with 2017763 violations.

with 966 warnings ``marker bloat 4x width but could not find two grids to
add marker cost`` on signal nets (``_00614_`` 105 times, ``_08243_`` 63,
``_06886_`` 60). It was stopped there. Run r08's trial, with 3,114 changed
nets counted by master and location, had stopped at 2,262,347 violations at
60% of the same pass with the same warning. The cause is not found: the
trial with 80 changed nets routed clean, and both runs with over 3,000 did
not. Commit eeafde6 takes the flow back to routing every net again, so the
flow at HEAD is the flow of run r21. A round that changes few nets (r20's
88, r22's 130) could route only those; that split has not been run.
Run r21: a clean checkout with four kept rounds
-----------------------------------------------

Run r21 is a clean checkout of commit 701cb99 in a new folder with an
empty ``build/``, through one ``make signoff``. Its flow is HEAD's: commit
a788dcc changed the ECO and eeafde6 took that change back, so ``flow/`` and
the settings are the same in 701cb99 and HEAD. The stages before the ECO
wrote what r19's did (global route -5.3 ps, 0 overflow; detailed routing 0
violations; the routed extraction -43.1 / -720.6 ps in both).

Stage times (seconds, 4 threads and 8 for detailed routing, beside runs
r22, r23, a trial and r24):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placement
     - Tree
     - Global route
     - Detailed route
     - ECO, four rounds
   * - 102
     - 794
     - 788
     - 1,395
     - 2,182
     - 9,207

The ECO rounds, from the stage's own extraction after each:

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoint delays
     - Changed nets
     - Setup WNS / TNS (ps)
     - Hold WNS, FF (ps)
   * - 1
     - 1,120
     - 3,116
     - -26.8 / -158.0
     - -9.0
   * - 2
     - 155
     - 559
     - -18.3 / -18.3
     - +8.1
   * - 3
     - 33
     - 136
     - -29.6 / -43.2
     - +6.7
   * - 4 (kept)
     - 23
     - 91
     - -8.3 / -13.2
     - -3.5

Round 3 lost 11 ps on the path of round 2 with no cell on it changed, as
r19's third round had, and the kept-round rule would have kept round 2 had
round 4 been worse. The worst setup path of every round is the same:
``u_replay.rd_bank`` into ``e_tx_data[237]``, with the launch clocked at
510.4 ps and the capture at 477.2 ps, so 33 ps of the period go to the
clock. Round 4's second path (-4.9 ps) is r20's, into
``u_window.nak_slot_wrap``. Round 4's hold miss is a memory input
(``u_rx_delay.g_macro[1]``) at FF, one of the 3 endpoints that had no
setup slack for a buffer.

The whole ``signoff run`` of ``make signoff`` (4 hours 34 minutes from the
clean checkout, beside the other runs) ended::

    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.00354 ns (at least 0), u_rx_delay.read_count[0]$_SDFF_PP1_/QN to u_rx_delay.g_macro[1].u_ram.u_ram/ce_in; 1 of 19326 endpoints miss
            fail hold/shift/FF: -0.00354 ns (at least 0), (the same path)
            fail setup/func/SS: -0.008319 ns (at least 0), u_replay.rd_bank$_DFFE_PP_/QN to e_tx_data[237]$_DFF_P_/D; 2 of 19332 endpoints miss, by 0.01319 ns in all
    FAIL  record       19 of 20 items passed
    SIGNOFF FAIL forth_fec (not signed off): 26 passed; failed: slack, record

Everything else passed, clocks, electrical, routing, DRC and LVS among
them, and the flow's figures equal sign-off's. The setup miss stood under
release 1.1's pending row. The own checks passed 6 of 6.

Pulling in late launch registers
--------------------------------

The tree stage delays the capture register of a failing path, but a
register on a port path keeps its clock, since the port budgets count from
it. ``e_tx_data[237]`` is such a register, so its path from
``u_replay.rd_bank`` (clocked 33 ps later) could gain only from an earlier
launch. Commit e72758f makes each ECO round pull the launch register of a
failing path one tree level in (its clock pin moves from its tree buffer's
output to that buffer's input), where every path into it keeps the setup
margin and two slow delay buffers' worth (70 ps), and never a port
register. Hold repair later in the same round covers the earlier launch.

Trial eco24 ran one round of it on r21's second-round database (-18.3 ps)
in the working tree, before the port-register exclusion was added (2,552
s, 6 threads for detailed routing beside r21's fourth round)::

    eco: launch u_replay.rd_bank$_DFFE_PP_ pulled in, 450.4 ps into it
    eco: round 1, 1 launch registers pulled in
    eco: round 1, 32 endpoint delays (0 of them halfway along a slow or long wire), 2 endpoints without setup slack for one
    eco: round 1, 128 nets changed
    eco: round 1, worst slack 2.0 ps, total negative slack 0.0 ps

On the round's extraction setup had no failing endpoint (worst +2.0 ps, from
``rx_ctrl_field2[1]`` into ``u_window.nak_slot_up``), and
hold read +7.1 ps at SS and +5.3 ps at FF. ``u_replay.rd_bank`` is not a
port register, so the exclusion would not have changed the round.

The round's database went through ``make final gds`` in a clone of
e72758f whose earlier stages were r21's, and then ``signoff run --record``
with no pending row (run r24)::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS forth_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup read +2.0 ps at SS on the same path as the round's own extraction,
hold +7.1 ps at SS, +7.4 ps at TT and +5.3 ps at FF, the port-register
spread 41.3 ps and clock slew 44.4 ps. The own checks passed 6 of 6. Run r24 is, like r22, a
working-tree layout: r21's clean checkout through its second ECO round and
one round of the pull-in. A clean checkout of e72758f has not been run, so
whether four rounds with the pull-in close from r21's routed database is
not known.
