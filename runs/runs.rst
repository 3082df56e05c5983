Runs
====

Every run that decided something, newest last. Timing is the worst slack of
``func`` with 5% OCV and 30 ps setup uncertainty, at the last stage the run
reached. Up to r04 it is read at placement with ideal clocks, and hold at SS
with ideal clocks. From r05 on, hold is at the fast corner with propagated
clocks, and a run that reached GDS gives the figures of the sign-off command
on its final layout. DRC counts the detailed router's violations at the end
of routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Synthesis cells
     - Placed instances
   * - r01
     - working tree before 1e34494
     - placement
     - -78.2
     - -2,040
     - not read
     - not run
     - not run
     - 34,220
     - 51,589
     - 69,043
   * - r02a
     - working tree between 1e34494 and 9f51b79
     - placement
     - -67.6
     - -5,462
     - not read
     - not run
     - not run
     - 34,290
     - not kept
     - 69,688
   * - r02b
     - working tree between 9f51b79 and 960be85
     - placement
     - -111.8
     - -5,208
     - +11.0
     - not run
     - not run
     - 34,482
     - 53,631
     - 71,430
   * - r03
     - 70c8e5c
     - placement
     - -6.1
     - -17.5
     - not read
     - not run
     - not run
     - 34,458
     - 54,373
     - 70,006
   * - r04
     - 70c8e5c placement, trial stages
     - global route
     - -854.7
     - -137,311
     - -445.2 (SS)
     - 5,562
     - not run
     - 35,350 after the tree
     - 54,373
     - 77,327 after the tree
   * - r05
     - 1010fa8 with the tree and route scripts of 62bf159
     - global route, stopped in hold repair
     - -14.0
     - not kept
     - -104.3 (FF)
     - 0
     - not run
     - not kept
     - not kept
     - not kept
   * - r06
     - 62bf159
     - global route
     - -250.6
     - not kept
     - +2.8 (FF, after the tree)
     - 10
     - not run
     - not kept
     - not kept
     - not kept
   * - r07
     - a215af3 with the placement and tree scripts of b961c5a
     - GDS, whole sign-off run
     - -27.0
     - -375
     - -80.4 (shift, SS)
     - 0
     - 0 (router), 287 M7.W.2 (sign-off deck, sampled)
     - 35,803
     - 54,134
     - 83,910 without fill
   * - r08
     - 26c6393 with the supply grid of a215af3
     - GDS, whole sign-off run
     - -128.8
     - -1,653
     - -9.5 (FF)
     - 0
     - 0 (router), 294 M7.W.2 (sign-off deck, sampled)
     - 36,097
     - 54,134
     - 87,946 without fill
   * - r09
     - 26c6393, no ECO
     - GDS of the detailed route, DRC and IR drop only
     - -50.5 (flow's own extraction)
     - not read
     - not read
     - 0
     - 0 (router), no M7.W.2 (sign-off deck, sampled)
     - 35,736
     - 54,134
     - not counted
   * - r10a
     - 5145fec, port register strips
     - global route, stopped in repair
     - -171.0 (routed estimate, before repair)
     - -8,227
     - +1.7 (FF, after the tree)
     - 1,255
     - not run
     - 35,645
     - 54,134
     - not counted
   * - r10
     - f7b0a1e (tree stage of 57bbcbc, same logic)
     - GDS, whole sign-off run
     - -56.1
     - -282
     - -11.5 (FF)
     - 0
     - 0 (router)
     - 35,610
     - 54,134
     - 68,792 without fill
   * - r11
     - 2563d25, from r10's routed database
     - GDS, sign-off's routing, DRC, LVS, slack and electrical checks
     - -56.1
     - -282
     - -11.5 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,610
     - 54,134
     - 68,792 without fill
   * - r12
     - c0eca68 from r10's placement, then trial endings of global route
     - global route
     - -20.5
     - -428
     - -33.6 (estimate)
     - 0
     - not run
     - 35,693 at global route
     - 54,134
     - not counted
   * - r13
     - clean checkout of c0eca68
     - GDS, whole sign-off run
     - -20.9
     - -148
     - -5.5 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,815
     - 54,134
     - 71,521 (sign-off's placed_cells)
   * - r14
     - clean checkout of 8a4f8b5
     - ECO, killed for memory during its detailed route
     - -105.8 (extracted before the ECO)
     - -6,521
     - not read
     - 0
     - 0 (router, before the ECO)
     - not read
     - not read
     - not counted
   * - r15
     - 8a4f8b5's ECO on r13's ECO database, a second round
     - GDS, whole sign-off run
     - -9.2
     - -64
     - -1.3 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,834
     - 54,134
     - not counted
   * - r16
     - 8a4f8b5's ECO on r15's ECO database, a third round
     - ECO (flow's extraction only)
     - -8.4
     - -30
     - -0.4 (FF)
     - 0
     - 0 (router)
     - not read
     - 54,134
     - not counted
   * - r17
     - 876181e's ECO on r13's routed database
     - ECO round 1 (flow's extraction), stopped in round 2
     - -58.0
     - -1,167
     - -6.3 (SS)
     - 0
     - 0 (router)
     - not read
     - 54,134
     - not counted
   * - r18
     - d5d0d26's ECO on r13's routed database
     - ECO round 2 (flow's extraction), stopped in round 3 for memory
     - -3.6
     - -6
     - +2.1 (FF)
     - 0
     - 0 (router)
     - not read
     - 54,134
     - not counted
   * - r19
     - clean checkout of 0b32425, d5d0d26 pulled in before the ECO (release 1.1)
     - GDS, whole sign-off run
     - -36.9
     - -40
     - +4.2 (SS)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,868
     - 54,134
     - 72,171 (sign-off's placed_cells)
   * - r20
     - 51510ad's ECO on r19's ECO database, a fourth round
     - GDS, whole sign-off run
     - -4.3
     - -4
     - +7.6 (SS)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - not read
     - 54,134
     - not counted
   * - r22
     - 701cb99's ECO on r20's ECO database, a fifth round, in the working tree
     - GDS, whole sign-off run, then ``--record`` with no pending row: SIGNOFF PASS
     - +4.2
     - 0
     - +7.2 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - not read
     - 54,134
     - not counted
   * - r23
     - a788dcc's ECO (only the changed nets routed again) on r21's routed database
     - ECO round 1, stopped in detailed routing
     - -43.1 (routed, before the ECO)
     - -721
     - not read
     - 0
     - 2,010,105 at half the router's first pass
     - not read
     - 54,134
     - not counted
   * - r21
     - clean checkout of 701cb99, four ECO rounds, the best kept
     - GDS, whole sign-off run
     - -8.3
     - -13
     - -3.5 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - not read
     - 54,134
     - 72,134 (sign-off's placed_cells)
   * - r24
     - e72758f's ECO (launch pull-in), one round on r21's second-round database, in the working tree
     - GDS, whole sign-off run with no pending row: SIGNOFF PASS
     - +2.0
     - 0
     - +5.3 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - not read
     - 54,134
     - 72,104 (sign-off's placed_cells)

   * - r26
     - clean checkout of eb24dd5 (launch pull-in), four ECO rounds, the best kept
     - GDS, whole sign-off run
     - -16.2
     - -125
     - -10.9 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - not read
     - 54,134
     - 71,884 (sign-off's placed_cells)
   * - r27
     - clean checkout of 8594765 (local routing of small rounds)
     - ECO round 3, stopped by hand (its rounds repeated r26's)
     - -16.2 (round 1's extraction)
     - -137
     - -10.9 (FF, round 1's extraction)
     - 0
     - 0 (router)
     - not read
     - 54,134
     - not counted
   * - t28
     - 38fcfd3's ECO (hold checks on clock moves) on r26's routed database
     - GDS, whole sign-off run with no pending row: SIGNOFF PASS (28 passed)
     - +5.5 (round 4's extraction)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (router)
     - not read
     - 54,134
     - not counted
   * - r29
     - clean checkout of 5f295d8
     - GDS, whole sign-off run with no pending row: SIGNOFF PASS (28 passed)
     - +5.5
     - 0
     - +8.6 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,864
     - 54,134
     - 72,120 (sign-off's placed_cells)

   * - r30
     - clean checkout of e01893b to detailed route, then the ECO of 08b53dd and the flow of 572bfab in the same folder
     - GDS, whole sign-off run: SIGNOFF FAIL on the port-register spread (64.3 ps) and the record (26 passed)
     - +8.5
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,754
     - 54,407
     - 71,009 (sign-off's placed_cells)
   * - r31
     - clean checkout of b698a6c; the ECO continued with e7534a5
     - ECO, first round: DRT-0218, then a crash in the second round; with e7534a5 killed for memory in the first
     - -57.0 (ECO round 1)
     - -1,455.5
     - -56.8 (FF)
     - 0
     - 0 (router, detailed route)
     - not read
     - 54,389
     - not read
   * - r32
     - run r30's databases through the ECO, then the flow of 70bf527 (``make -o eco signoff``)
     - GDS, whole sign-off run: SIGNOFF FAIL on hold at FF (26 passed)
     - +8.8
     - 0
     - -6.7 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,755
     - 54,389
     - 71,009 (sign-off's placed_cells)
   * - r33
     - run r30's databases through the ECO, then the flow of e2c3afd (``make -o eco signoff``)
     - GDS, whole sign-off run: SIGNOFF PASS, 28 passed, no pending row
     - +7.7
     - 0
     - +0.4 (FF)
     - 0
     - 0 (router), none in the sign-off deck's sampled windows
     - 35,755
     - 54,389
     - 71,011 (sign-off's placed_cells)
   * - r34
     - clean checkout of f1d2dc3 (``make signoff``)
     - GDS, whole sign-off run: SIGNOFF FAIL on slew, hold at FF and one routing rule (25 passed)
     - 0.0 (load-move stage)
     - 0
     - -0.2 (FF)
     - 0
     - 0 (router), 1 M2 corner spacing in sign-off's rule check
     - 35,646 (final stage)
     - 54,389
     - not read
   * - r35
     - run r34's databases through the ECO, then the flow of 8a84291 (``make -o eco signoff``)
     - GDS, whole sign-off run: SIGNOFF FAIL on the port-register spread at TT and three pending rows left without a failure (24 passed)
     - +4.4 (final stage)
     - 0
     - +1.9 (FF, final stage)
     - 0
     - 0 (router), none in sign-off's rule check
     - 35,663 (final stage)
     - 54,389
     - not read
   * - r36
     - run r34's databases through detailed routing, then ``make signoff`` of 8a84291
     - load-move stage (the same databases as r34's ECO and r35's load moves), stopped in sign-off
     - 0.0 (load-move stage)
     - 0
     - 0.0 (load-move stage)
     - 0
     - 0 (router)
     - not read
     - 54,389
     - not read
   * - r35b
     - run r35's databases through the load moves, then the final stage, GDS and sign-off of fc98814 (``make -o eco signoff``)
     - GDS, whole sign-off run: SIGNOFF PASS, 28 passed, no pending row
     - +4.5
     - 0
     - +1.9 (FF)
     - 0
     - 0 (router), none in sign-off's rule check or the sampled DRC windows
     - 35,663 (final stage)
     - 54,389
     - 69,812 (sign-off's placed_cells)
   * - r37
     - clean checkout of 830c6ca (``make signoff``)
     - GDS, whole sign-off run: SIGNOFF PASS, 28 passed, no pending row
     - +4.5
     - 0
     - +1.9 (FF)
     - 0
     - 0 (router), none in sign-off's rule check or the sampled DRC windows
     - 35,663 (final stage)
     - 54,389
     - 69,812 (sign-off's placed_cells)

Area is the placed design area (cells, taps and macros). Placed instances
include about 11,600 taps and end caps and the repair buffers.

Runs r02a and r02b were made by the flow while the window was being
restructured, on RTL that was never committed. They showed that the window's
retry search and the CRC stage's beat-7 select stayed the worst paths
whatever repair did, which led to the RTL changes recorded in r01 and r03.

Records
-------

- ``r01_first_synthesis.rst``: cell count, the reorder depth decision, and the
  first placed paths.
- ``r03_placement.rst``: placement within the slack target after the RTL
  fixes.
- ``r04_cts_grt_trial.rst``: the first clock tree and global route, with the
  congestion map and the clock arrivals.
- ``r05_balanced_tree.rst``: the balanced clock gates and the routable
  channel.
- ``r06_frozen_outline.rst``: the frozen outline, and the logic that spread
  into the bank gaps.
- ``r07_first_gds.rst``: the first routed layout, the routed ECO and the
  first whole sign-off run.
- ``r08_port_buffers.rst``: port buffers, memory clock buffers and a stricter
  ECO, with a whole sign-off run, and run r09's supply grid.
- ``r10a_port_strips.rst``: port registers held in edge strips, and the
  global-route overflow that they caused.
- ``r10_closure_flow.rst``: memory clock branches, hold at global route,
  shift hold in the flow and a routed ECO that keeps its guides, with a whole
  sign-off run, and run r11, the same ECO with its patch shapes kept.
- ``r12_skew.rst``: sign-off's port references in the flow, skewed memories
  and registers, a second setup repair at global route; run r13, a clean
  checkout taken to sign-off; run r15, a second ECO round; run r16, a third.
- ``r17_balance_eco.rst``: clock gates balanced both ways, repeatable
  placement, nets split on their extracted wires and setup repair by sizing
  in the ECO; runs r17 and r18, ECOs on r13's routed database; run r19, a
  clean checkout taken to sign-off and views (release 1.1); run r20, a
  fourth ECO round on r19 taken to sign-off.
- ``r21_kept_rounds.rst``: run r22, a fifth ECO round on r19's database
  that passes sign-off; detailed routing of only the changed nets (a trial
  and run r23); run r21, a clean checkout whose ECO keeps the best of four
  rounds; launch registers pulled in by the ECO (trial eco24 and run r24).
- ``r26_hold_checks.rst``: run r26, a clean checkout with the launch
  pull-in; run r27, local routing of small rounds (stopped); trial t28,
  hold checks on the ECO's clock moves.
- ``r29_clean_signoff.rst``: run r29, a clean checkout of 5f295d8 through
  ``make signoff``, the layout of release 1.3.
- ``r30_mended_rtl.rst``: the five mended rules and their tests, and run
  r30, their new layout: an ECO stopped by open guides, a load moved up its
  repeater tree, the layout of release 1.4.
- ``r30_correlation.rst``: run r30's global-route estimate against its
  routed extraction at every endpoint, the clock nets' share, and the wires
  layer by layer.
- ``r31_correlation.rst``: the same comparison on run r31's global route
  and routed databases.
- ``r33_port_register.rst``: the port register that the tree builder left
  on a branch net; run r31, a clean checkout with the tree stage's move,
  stopped in its ECO; runs r32 and r33, the move on run r30's ECO database,
  the layout of release 1.4.
- ``r34_clean_signoff.rst``: run r34, a clean checkout of the release 1.4
  flow, whose ECO ran without the guide stop or the crash and whose
  sign-off failed on one slow net, one hold pin and one routing marker.
- ``r35_eco_pins_repair.rst``: slow nets and hold repaired in the load-move
  stage (run r35), the ECO and load moves repeated byte for byte (run r36),
  and SLVT leaf buffers for late port registers (run r35b), the layout of
  release 1.5.
- ``r37_clean_signoff.rst``: run r37, one ``make signoff`` from a clean
  checkout of 830c6ca in a single folder, SIGNOFF PASS on release 1.5's
  layout, the layout of release 1.6.
