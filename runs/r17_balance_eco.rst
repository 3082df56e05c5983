Runs r17 to r19: gate balance, repeatable placement, slow nets and ECO rounds
============================================================================

Release 1.0 (run r13) left five classes open: setup, hold, data slew,
port-register skew and placement that did not repeat. This record reads
each at its cause, gives the change and the run or trial that judged it.
Runs r17 and r18 are the ECO stage of two commits on run r13's routed
database, in the working tree; run r19 is a clean checkout taken through
``make signoff`` and ``make views``. Threads were 4, with 8 for detailed
routing in r19 and 6 in r17 and r18, which ran beside it.

Placement that repeats
----------------------

Runs r13 and r14 placed one netlist (their ``5_place.v`` are identical) with
the same scripts, and their ``5_place.odb`` differed. A dump of every
instance's master, location and orientation found one difference in 70,970
instances: ``u_reorder.stage_data[242]`` was R180 in r13 and MX in r14.
``optimize_mirroring`` had flipped 24,683 cells in r13 and 24,682 in r14.
From that one cell the clock trees differ, and every later figure with
them. Mirroring gained 0.8% of wire length. Commit 0964183 takes it out of
the placement and clock tree stages, and two clean checkouts of that commit,
placed side by side, wrote byte-identical ``5_place.odb`` files. Two tree
stages of commit 0b32425 on that placement (a trial and run r19) wrote
byte-identical ``6_cts.odb`` files.

Clock gates
-----------

Sign-off holds every register on a port path within 45.5 ps (5% of the
period) of the mean of all registers. In r13 three registers behind
``u_reorder.u_stage_gate`` read 54.2 ps at SS. The tree stage had only
delayed gates whose registers were early, by ``offset / 35`` BUFx2 each, and
that gate's registers stood 36.9 ps late after it.

Two changes:

- A gate whose registers are more than 20 ps late is pulled in one level:
  its clock pin moves from its tree buffer's output to that buffer's input,
  and a buffer left without a load goes (commit 876181e).
- The gates move one buffer or one level a round, for up to six rounds,
  each gate in one direction only, and a delay buffer that leaves its gate
  further from the ungated registers is taken out again (commit 0b32425).
  The first tree stage of 0964183's placement, with the old delay loop
  after the pull-in, put two BUFx2 ahead of ``u_rx_syndrome.u_in_gate``;
  its 256 registers, the east input registers among them, ended 52.3 ps
  late, and the east port registers reached 49.2 ps over the mean at the
  tree stage already.

Gate balance at the tree stage, registers behind each gate against the
ungated ones at SS (ps), and the latest of the flow's west and east port
registers (``flow/clock_report.tcl``; sign-off's set of 1,106 registers on
port paths is wider):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Placement
     - Gates pulled in / delay buffers kept (taken out)
     - Gates, latest / earliest
     - Port registers, latest against the mean of all registers
   * - r13 (c0eca68)
     - r13's
     - 0 / 6
     - +40.2 / -5.1
     - +23.4 (w\_, 500.9 against 477.5)
   * - trial, 876181e
     - r13's
     - 9 / 7
     - +35.0 / -5.1
     - +24.7 (w\_, 500.9 against 476.2)
   * - first run of 0964183
     - 0964183's
     - 8 / 23
     - +52.3 / -9.6
     - +49.2 (e\_, 547.5 against 498.3)
   * - trial, 0b32425, and run r19
     - 0964183's
     - 11 / 15 (3)
     - +30.4 / -12.2
     - +33.8 (w\_, 526.1 against 492.3)

Nets slow on their extracted wires
----------------------------------

Run r15's second ECO round left 21 slew pins at FF on one net,
``net26334``, and r16's third round still 5. The driver is a BUFx16f with
67 loads spread over 50 by 28 um; on the extracted wires the far loads see
about 100 ps of wire delay and 303 to 325 ps of slew. A trial on r16's
database showed why the rounds left it: ``repair_design`` with the
extracted wires loaded found 7 slew violations, inserted 6 buffers, and
left ``net26334`` as it was, since it judges a net on its own estimate of
the wires. (It also warns EST-0027: the nets that it and ``repair_timing``
make carry no wire until the next extraction.)

The ECO now splits such nets itself (``split_slow_nets`` in
``flow/eco.tcl``): every net with a load over 288 ps (the 320 ps limit less
the 10% margin) at either corner gets a BUFx6f at the centre of the loads
that lie at least three quarters as far from the driver as the nearest slow
one (halfway along the wire for a lone load), where those loads keep 45 ps
of setup slack for the buffer. On r16's database it split 7 nets and put 51
of ``net26334``'s 67 loads behind one buffer.

Setup repair in the ECO
-----------------------

Commit 876181e also made the ECO three rounds as one stage and repaired
setup to +10 ps rather than 0: in r13 the round repaired to +0.1 ps and
read -20.9 ps once routed again. Run r17 is that ECO on r13's routed
database. Its first round read:

.. list-table::
   :header-rows: 1

   * - First ECO round on r13's routed database, the flow's extraction
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Slew pins
   * - r13 (c0eca68)
     - -20.9 / -147.6
     - -2.1 / -7.2
     - 3, at hold buffers' inputs (worst 338.1 ps)
   * - r17 (876181e)
     - -58.0 / -1,166.9
     - -6.3 / -5.7
     - 4, at hold buffers' inputs (worst 333.7 ps)

The round had repaired to +10.1 ps with 409 cells resized, 4 buffers, 3
clones and 21 pin swaps. Its worst path, ``u_tx_stamp.s1_ctrl_header``
into ``u_tx_crc.s2_partial[10]``, ran through ``clone26470``, a BUFx4 that
the round made and judged with no wire, which took 92.2 ps once routed. On
r17's first-round database, ``repair_timing`` limited to threshold swaps,
sizing and pin swaps (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``) reached +10.2 ps from -58.0 ps with 117 cells
resized and 25 pin swaps. Commit d5d0d26 makes the ECO repair so. Run r17
was stopped in its second round.

Run r18 is the ECO of d5d0d26 on r13's routed database, beside run r19:

.. list-table::
   :header-rows: 1

   * - Run r18, the flow's extraction
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Slew pins
     - Round's changes
   * - r13's routed database, before the ECO
     - -49.7 / -1,733.2
     - -34.1 / -24.1
     - 84
     -
   * - Round 1
     - -10.6 / -34.7
     - -5.1 / -4.4
     - 6, two at hold buffers' inputs (worst 334.1 ps)
     - 13 nets split; 420 cells resized and 21 pin swaps to +10.1 ps; 1,536 endpoint delays; 4,637 nets changed
   * - Round 2
     - -3.6 / -6.2
     - +3.2 / +2.1
     - none
     - 2 nets split; 40 cells resized and 10 pin swaps to +10.0 ps; 205 endpoint delays; 637 nets changed

The worst path after round 2 ends at ``u_rx_check.s15_tree[16]``. Run r18
was stopped in the detailed route of its third round, when the two ECO
routes side by side left 6 GB of the machine's 47 GB free, to keep run
r19's ECO from the kernel's memory killer. It was never taken to sign-off.

In both r18's rounds the split held back a net named ``net26334`` again,
for 38.7 and 44.7 ps of setup slack against the 45 ps that it then asked;
after round 1 two of r16's slow loads, ``_93495_/C`` and ``_93977_/C``,
read 320.7 and 320.6 ps. The hold buffers of round 1 at two east input
registers, 133 um from their port buffers, read 330 and 334 ps at their
inputs. Commit 51510ad therefore splits a slow net wherever its far loads
keep the ECO's 20 ps setup margin, and starts the hold buffers of an
endpoint more than 80 um from its driver, or over 288 ps, halfway along the
wire. On r18's first-round database its hold step put 12 of 104 endpoint
delays halfway. It is not yet in a full run.

Run r19: a clean checkout to sign-off
-------------------------------------

Run r19 is a clean checkout of commit 0b32425 in a new folder with an empty
``build/``, through one ``make signoff``. While its global route stage ran,
commit d5d0d26, which changes ``flow/eco.tcl`` alone, was pulled into the
checkout, so its ECO and every later stage ran with d5d0d26's scripts; the
stages before them read the same files in both commits, and ``make`` redoes
a stage only when its inputs' content changes. Its settings are those of
``flow/settings.mk`` at d5d0d26. Commit 51510ad came after the ECO had
started and is not in r19.

Stage times (seconds, 4 threads and 8 for detailed routing, beside runs
r18 and CI): synthesis 108, placement 782, clock tree 839, global route
1,500, detailed route 2,168, ECO 6,413.

.. list-table::
   :header-rows: 1

   * - Run r19, the flow's figures
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Slew pins
   * - Clock tree stage
     - -1.4 / -1.9
     - -2.8 / -3.3
     - not read
   * - Global route stage, end
     - -5.3 / -8.5
     - -8.9 / -7.3
     - not read
   * - Routed, extracted before the ECO
     - -43.1 / -720.6
     - -15.6 / -7.8
     - 59
   * - ECO round 1: 15 nets split, 224 resized, 1,120 endpoint delays
     - -27.0 / -73.2
     - -7.2 / -8.6
     - 6
   * - ECO round 2: 1 net split, 63 resized, 156 endpoint delays
     - -14.4 / -34.3
     - 0.0 / +6.5
     - 3, at hold buffers' inputs (worst 343.0 ps)
   * - ECO round 3: 18 resized, 63 endpoint delays
     - -36.9 / -39.9
     - +2.2 / +6.3
     - none

Global route ended with no overflow on any layer and detailed routing with
no violation, before and after the ECO.

Round 3 repaired to +10.0 ps and then read -36.9 ps at ``e_tx_data[237]``,
an east output register, on the path from ``u_replay.rd_bank`` that read
-9.5 ps after round 2. The path is the same cells; the arrival grew by 27
ps, 18 ps of it at ``_64533_``, an OAI21x1 (the largest that the kept
libraries offer) driving 12.7 fF of wire, and 7 ps at the BUFx16f before
it. Each round routes every net again in detail, so a path made of long
weak wires moves by tens of ps between rounds, and repair by sizing can do
nothing for a cell that has no larger size.

The whole ``signoff run`` of ``make signoff`` (3 hours 41 minutes from the
clean checkout, beside runs r18 and r20 and CI for part of it) ended::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row forth_fec:electrical:slew/func/SS: remove the row
    FAIL  slack        35 of 40 items passed
            fail setup/func/SS: -0.03693 ns (at least 0), u_replay.rd_bank$_DFFE_PP_/QN to e_tx_data[237]$_DFF_P_/D; 2 of 19332 endpoints miss, by 0.03994 ns in all
    FAIL  clocks       16 of 18 items passed
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row forth_fec:clocks:port_skew/func/SS/core_clk: remove the row
    SIGNOFF FAIL forth_fec (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r13 (release 1.0)
     - r19 (release 1.1)
   * - Setup, func, SS
     - -20.9 ps, 28 endpoints
     - -36.9 ps, 2 endpoints
   * - Hold, SS / TT / FF
     - -2.1 / pass / -5.5 ps
     - +4.2 / +11.0 / +6.3 ps
   * - Port-register skew, SS
     - 54.2 ps, 3 of 1,106 registers over 45.5 ps
     - 41.1 ps, none over
   * - Data slew
     - 3 pins at SS, worst 338.1 ps
     - none
   * - Clock slew, TT
     - 46.6 ps
     - 46.4 ps
   * - Static IR drop
     - 0.96%
     - 1.04%
   * - Power
     - 152.9 mW
     - 153.2 mW
   * - SLVT share (own check)
     - 3.5%
     - 4.6%

The flow's own final setup figure (-36.9 / -39.9 ps) equals sign-off's,
and its hold at SS (+3.9 ps) is 0.3 ps under sign-off's. Routing, DRC in the sampled windows, LVS, equivalence,
gate-level simulation and the goals passed, and the own checks passed 6 of
6. The one open class is setup on two endpoints, described above.

``signoff/pending`` now holds the setup row alone. With it and r19's
figures recorded in ``runs/signoff.csv``, ``signoff run --record`` on the
same layout ended ``SIGNOFF OPEN forth_fec (not signed off): 26 passed;
open: slack``. ``make views`` then wrote every view in 19 minutes, and the integration
notes were refreshed from them.

Run r20: a fourth round with 51510ad's ECO
------------------------------------------

Run r20 took r19's ECO database through the ECO stage of commit 51510ad
once more, as a fourth round, in the working tree (``FLOW_ECO_ROUNDS=1``,
6 threads for detailed routing). The round split one net, resized 6 cells
with 4 pin swaps to +10.0 ps, put 30 endpoint delays (4 of them halfway
along a long wire) and changed 88 nets. Its own extraction read:

.. list-table::
   :header-rows: 1

   * - The flow's extraction
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Slew pins
   * - r19, after its third round
     - -36.9 / -39.9
     - +2.2 / +6.3
     - none
   * - r20, a fourth round
     - -4.3 / -4.3
     - +9.7 / +7.6
     - none

A whole ``signoff run`` on r20's final layout (after ``make final gds``
from the round's database, with r19's pending list) ended::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.004329 ns (at least 0), rx_ctrl_field2[0]$_DFFE_PP_/QN to u_window.nak_slot_wrap$_DFF_P_/D; 1 of 19332 endpoints miss
    SIGNOFF OPEN forth_fec (not signed off): 27 passed; open: slack

Hold passed at +7.6 ps, the port-register spread at 39.1 ps, IR drop at
1.03%, and clocks, electrical, routing, DRC and LVS passed. Run r20 is a
working-tree experiment on a release's database, not a release.

The path into ``e_tx_data[237]`` no longer fails. The one endpoint left,
``u_window.nak_slot_wrap`` at -4.3 ps, runs through the buffer that the
round's split put ahead of 7 of ``net14422``'s 33 loads: 146.8 ps from its
driver's output, wire included. 51510ad had dropped the buffer's cost from
the split's setup check, so a path that kept more than 20 ps before the
split read -4.3 ps after it. For a small group of far loads the buffer adds
more than the wire it takes off. The flow charges the buffer again from
the commit that adds this record, and that change has not been run.
