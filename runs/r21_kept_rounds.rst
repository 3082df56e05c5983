Runs r21 to r23: a fifth ECO round, routing only the changed nets, kept rounds
==============================================================================

Release 1.1 (run r19) left setup open at -36.9 ps on 2 endpoints, and run
r20, a fourth ECO round on r19's database in the working tree, at -4.3 ps
on 1. This record gives a fifth round on that database taken to sign-off
(run r22), two trials of detailed routing that keeps the wires of the
unchanged nets (a trial on r20's database and run r23), and run r21, a
clean checkout of commit 701cb99 through ``make signoff``, whose ECO keeps
the best of four rounds. Threads were 4, with 8 for detailed routing except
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
