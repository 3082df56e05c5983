Run r12: sign-off's port references in the flow, skewed memories and registers
==============================================================================

Run r12 took the frozen RTL from placement (run r10's placement, which the
commits below leave unchanged) through the clock tree and global route with
the flow of commit c0eca68, then tried two endings of the global route
stage on its database, which led to commit 8a4f8b5. Threads were 4. Run r13
is a clean checkout of c0eca68 taken to sign-off and views, and is release
1.0. Run r14, a clean checkout of 8a4f8b5, stopped in its ECO, and commit
1f43928 returned the flow to c0eca68's.

Port budgets in the flow
------------------------

Sign-off reads the SDC on the extracted wires of one corner, and
``at_mean_arrival`` then refers every port budget to the register nearest
that corner's mean. The flow read the SDC before any parasitics, with the
slow and fast corners loaded together, so its reference register was
chosen on wire-less latencies and was the same at both corners. On run r11's
final layout (the database of r10 with the ECO fix) that register ran 12.2
ps later on the wires than sign-off's at the fast corner, which explains the
hold gap that the last record left open::

    sign-off, FF   e_rx_data[187] -> in_data[187]   reference u_tx_crc.s2_partial[16]   launch 247.5   slack -11.5
    flow, r11      e_rx_data[187] -> in_data[187]   reference u_regs.replay_timer_raw[11] launch 259.7  slack  +0.6

A first try gave each side of a port its own reference register (the fast
corner's for ``-min``, the slow corner's for ``-max``). OpenSTA keeps one
reference register for each port and clock edge, the last one set, so the
``-max`` checks were timed from the fast corner's register: the output
budget at ``e_tx_data[48]`` read -8.9 ps where sign-off reads -2.2 ps.

``constraints/flow.sdc`` now keeps ``at_mean_arrival``'s register and moves
each budget by the difference between its latency and that of the register
sign-off picks at each loaded corner (late latencies for ``-max``, early for
``-min``, as OpenSTA times a reference register), toward the harder check.
The global route, ECO and final stages read it after their parasitics. On
run r11's final layout the flow then reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off (r10/r11)
     - Flow before
     - Flow now
   * - Hold, FF, ``e_rx_data[187]``
     - -11.5 ps
     - +0.6 ps
     - -11.7 ps
   * - Hold, SS, worst
     - -5.7 ps
     - +6.1 ps
     - -5.7 ps
   * - Output budget, SS, ``e_tx_data[48]``
     - -2.2 ps
     - +9.6 ps
     - -2.2 ps

Clock tree
----------

Three changes to the tree stage, each read on its own report:

- A driver at each memory's clock pin, fed from the bank driver, so that each
  memory's delay is set alone (run r10: the four memories of a bank spread by
  about 50 ps along the bank driver's wire).
- Each memory is then skewed for setup. Balanced on the registers around
  them, the reorder memories of bank 1 lost 87 ps on their enable paths
  (``ce_in``) while their read paths kept 396 ps. A memory whose write or
  read side keeps less than 50 ps moves toward the other side, by BUFx2
  delays ahead of its driver (later) or by taking one out (earlier), no
  further than the short side needs.
- Capture registers of failing setup paths get BUFx2 delays at their own
  clock pins, as far as the paths that they launch leave 30 ps plus 25 ps a
  buffer; the 1,196 registers on port paths keep their clock.

The memories' setup slack at the tree stage before repair (ps, write side
into the memory and read side out of it):

.. list-table::
   :header-rows: 1

   * - Memory drivers
     - Before the skew
     - After it
   * - Reorder bank 0, four memories
     - -44.8 to -25.5 / 124.4 to 241.3
     - 24.0 to 62.9 / 53.2 to 121.5
   * - Reorder bank 1, four memories
     - -90.2 to -69.1 / 345.1 to 396.6
     - 56.3 to 63.0 / 183.8 to 228.7
   * - Replay bank 0, memory 4
     - 286.2 / -60.2
     - 178.8 / 62.3
   * - Replay bank 0, memories 1 to 3
     - 290.2 to 368.1 / 86.1 to 206.9
     - 271.7 to 351.9 / 106.8 to 224.8
   * - Replay bank 1 and the receive delay pair
     - all above 60
     - unchanged

On the tree stage's report the reorder memories then arrive 84 to 182 ps
after their registers at SS, one replay memory 71 ps before them, and the
others within 27 ps. That is the intended arrival now: each memory where its
write and read paths both keep the target, and otherwise balanced.

45 registers were skewed later. After repair (r10 for comparison):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Hold buffers
   * - r12
     - -2.5 / -2.5
     - -1.3 / -5.5
     - 5,724 for 2,814 endpoints
   * - r10
     - -84.2 / -312
     - +1.0 / +2.6
     - 3,912 for 2,289 endpoints

Global route
------------

The first ending of the stage (commit c0eca68) repaired setup on the
routed estimate to -0.1 ps by the repair's own count, then hold, with an
incremental route after each. The stage's estimate at the end read -82.4
ps, on ``rx_ctrl_valid`` into the 128 ``u_window.queued`` registers: a
clone buffer behind a 43-load net took 251.7 ps, and the capture registers
were clocked 106 ps ahead of the launch.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Setup WNS / TNS (ps)
     - Hold WNS, worst corner (ps)
     - Overflow
   * - Routed estimate, before repair
     - -94.2 / -9,581
     - not read
     - 0
   * - End of stage, c0eca68 (run r13 too)
     - -82.4 / -2,303
     - -22.6
     - 0
   * - Second setup repair, incremental route
     - -13.0 / -87.5
     - -22.6
     - 664 channel edges, up to 6 tracks
   * - Second setup repair, whole route again (8a4f8b5)
     - -20.5 / -428
     - -33.6
     - 0
   * - r10, end of stage
     - -39.7 / -732
     - -19.7
     - 0

The incremental route after the second repair does not run the router's
rip-up iterations, and the buffers that the repair put in the central
channel overflowed it. Routing every net again clears the overflow and
costs 7.5 ps of setup on the estimate. Commit 8a4f8b5 took that ending.

Run r14, a clean checkout of 8a4f8b5, did not confirm it. Its placement
differed from r12's and r13's (first global route 1,238,172 um), its global
route stage ended at -54.3 / -2,884 ps, and its routed database extracted
at -105.8 / -6,521 ps before the ECO, against -49.7 / -1,733 ps in r13. Its
ECO was then killed by the kernel for memory (exit -9, ``Out of memory:
Killed process ... openroad.bin``) during the ECO's detailed route, while
two whole sign-off runs (r13's record run and r15's) ran beside it. One run
of each ending can't separate the change from the placement's variation
between runs, so commit 1f43928 went back to c0eca68's stage, the flow of
the release.

Run r13: a clean checkout of c0eca68 to sign-off
------------------------------------------------

Run r13 was a clean checkout of commit c0eca68 in a new folder with an empty
``build/``, through one ``make signoff``, started before the global route
stage of r12 had been read. Its placement is not byte-identical to r12's
(the first global route's wire length was 1,236,042 um against 1,235,395
um), and its global route stage ended at the first ending of the table
above. The ECO then read the extracted wires and repaired them in one round:

.. list-table::
   :header-rows: 1

   * - Routed database
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
   * - Before the ECO (extracted)
     - -49.7 / -1,733
     - -34.1 / -24.1
   * - After the ECO (extracted again)
     - -20.9 / -147.6
     - -2.1 / -7.2
   * - Final layout, flow
     - -20.9 / -147.6
     - -2.1 / -5.5

The ECO delayed 1,534 hold endpoints at their own pins (4 had no setup
slack for a buffer) and changed 4,280 nets; the memories all kept at least
25 ps on both sides on the extracted wires, and the ECO moved one of them.
The whole ``signoff run`` took about 18 minutes and ended SIGNOFF FAIL with
24 checks passing. For the first time its timing equals the flow's own:

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r10
   * - Setup, func, SS
     - -20.9 ps, 28 endpoints (``fix_data[181]`` into ``u_rx_check.s15_tree[45]``)
     - -56.1 ps, 25 endpoints
   * - Output budgets, SS
     - pass
     - -2.2 ps
   * - Hold, SS / TT / FF (both modes)
     - -2.1 ps, 1 endpoint (``u_reorder.flush`` into a reorder memory's ``ce_in``) / pass / -5.5 ps, 2 endpoints (``e_rx_data[95]`` into ``in_data[95]``)
     - -5.7 / -7.8 / -11.5 ps
   * - Data slew, SS (TT and FF pass)
     - 3 pins, worst 338.1 ps at the input of an ECO hold buffer
     - 30 pins, worst 352.1 ps
   * - Port-register skew, SS / TT
     - 54.2 / 48.1 ps against 45.5 ps, 3 of 1,106 registers (``u_reorder.stage_data[0]`` behind the gated clock ``u_reorder.stage_clk``)
     - pass
   * - IR drop
     - 0.96%
     - 1.57%
   * - Routing, DRC (sampled), LVS, equivalence, gate-level simulation
     - pass
     - pass (r11)

The port-register skew is new. None of the three registers was skewed by
the flow; they sit behind a clock gate whose registers the tree clocked
54 ps after the mean, and the gate balance of the tree stage only delays
gates whose registers are early. The ``record`` check failed because
``runs/signoff.csv`` still held r10's figures.

Run r15: a second ECO round on r13
----------------------------------

Run r15 repeated the ECO stage (``flow/eco.tcl`` of 8a4f8b5, the same as
c0eca68's) on r13's ECO database in the working tree, as a second round:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Data slew at SS
   * - r13 final
     - -20.9 / -147.6
     - -2.1 / -5.5
     - 3 pins
   * - r15 final, flow
     - -9.2 / -63.8
     - +6.5 / -1.3
     - 21 pins, worst 344.7 ps

The second round delayed 195 hold endpoints and changed 583 nets. The
worst setup path is now ``u_tx_stamp.s1_payload[1]`` into
``u_tx_crc.s2_partial[57]``. Slew got worse: all 21 pins are loads of one
net, ``net26334``, whose driver ``load_slew26348`` (a BUFx16f with 67 loads
and 52 fF) the round's own ``repair_design`` inserted. A BUFx16f should
drive that load well inside the limit, and the cause has not been found.
A round count of two has not been run as one stage.

The whole ``signoff run`` on r15's GDS ended SIGNOFF FAIL with 25 checks
passing. Setup missed by 9.2 ps on 22 endpoints and hold by 1.3 ps on one
endpoint at FF (``u_tx_crc.s2_data[155]`` into ``crc_data[155]``), while
hold at SS and TT passed. Data slew failed on 10 pins at SS and TT and 21 at
FF, all on ``net26334``. The port-register skew stayed (53.5 ps at SS).
Routing, DRC in the sampled windows, LVS and IR drop (0.96%) passed. Run r15
is a working-tree experiment, not a release, and its two ECO rounds ran as
two stages on a saved database rather than as one stage of the flow.

Memory ran out once in these runs: the kernel killed run r14's ECO, which
held 15.9 GB, while two whole sign-off runs ran beside it on the machine's
47 GB. An ECO should run beside one sign-off run at most.

Run r16: a third ECO round
--------------------------

Run r16 took r15's ECO database through the same ECO stage once more, in
the working tree. It delayed 138 hold endpoints and changed 375 nets, and
its own extraction read -8.4 / -29.5 ps of setup, hold +6.9 ps at SS and
-0.4 ps at FF, and 5 slew pins on ``net26334`` (worst 325.0 ps), with no
routing violation. No sign-off run was made on it. Each further round gains
less (setup TNS -147.6, -63.8 and -29.5 ps over rounds one to three), and
the slew net from round two stays.
