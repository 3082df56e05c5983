Runs r26 to t28: a clean checkout with the launch pull-in, local routing of small rounds, hold checks on the ECO's clock moves
===========================================================================================================================

Run r21, a clean checkout of 701cb99, missed sign-off by 8.3 ps of setup
and 3.5 ps of hold at FF. Commit e72758f made each ECO round pull the late
launch register of a failing path one tree level in; one such round on
r21's second-round database passed sign-off in the working tree (run r24),
and a clean checkout of it had not been run. This record gives that clean
checkout (run r26), a second clean checkout started beside it with local
routing of small rounds (run r27, stopped), and a trial of the hold checks
that r26's rounds led to (trial t28).

Run r26: a clean checkout of eb24dd5
------------------------------------

Run r26 is a clean checkout of commit eb24dd5 (the flow of e72758f) in a
new folder with an empty ``build/``, through one ``make signoff``, on a
machine with none of the earlier builds. Stage times, seconds, at 4 threads
and 8 for detailed routing, beside run r27 and later trial t28:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placement
     - Tree
     - Global route
     - Detailed route
     - ECO, four rounds
   * - 102
     - 735
     - 807
     - 1,646
     - 2,675
     - 10,352

The stages before the ECO wrote what r21's did: global route -5.3 ps and
0 overflow, detailed routing 0 violations, the routed extraction -43.1 /
-720.6 ps. The ECO rounds, from the stage's own extraction after each:

.. list-table::
   :header-rows: 1

   * - Round
     - Launches pulled in
     - Endpoint delays
     - Changed nets
     - Setup WNS (ps)
     - Hold WNS, SS / FF (ps)
     - Worst over both (ps)
   * - 1
     - 2 (``u_reorder.out_buf``, ``u_replay.rd_bank``)
     - 1,122
     - 3,055
     - -16.2
     - -4.2 / -10.9
     - -16.2
   * - 2
     - 1 (``rx_rebase``)
     - 323
     - 1,128
     - -14.3
     - -30.2 / +1.1
     - -30.2
   * - 3
     - 0
     - 198
     - 584
     - 0.0
     - -30.8 / -16.5
     - -30.8
   * - 4
     - 0
     - 143
     - 334
     - 0.0
     - -28.4 / +1.0
     - -28.4

The stage's summary ranked the rounds -16.2, -30.2, -30.8 and -28.4 ps
and kept round 1; its detailed route left no violation. The whole
``make signoff`` took 5 hours 6 minutes (18,384 s) from the clean
checkout, and its ``signoff run`` ended::

    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.016195 ns (at least 0), u_reorder.read_pending$_SDFF_PP0_/QN to u_reorder.g_bank[1].g_column[1].u_ram.u_ram/ce_in; 15 of 19332 endpoints miss, by 0.1246 ns in all
            fail hold/func/SS: -0.004168 ns (at least 0), u_reorder.stage_data[152]$_DFF_P_/QN to u_reorder.g_bank[1].g_column[1].u_ram.u_ram/wd_in[24]; 2 of 19326 endpoints miss, by 0.004569 ns in all
            fail hold/func/FF: -0.010865 ns (at least 0), crc_data[194]$_DFF_P_/QN to u_tx_stamp.ctrl_header[12]$_DFFE_PP_/SI; 3 of 19326 endpoints miss, by 0.01248 ns in all
            (the same two hold misses in shift)
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: -0.016195, recorded as 0.004206 (within 0.0182)
    SIGNOFF FAIL forth_fec (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` item compares with release 1.2's recorded figures. Every
other check passed: clocks (clock slew 46.7 ps at TT, port-register spread
39.7 ps), routing, DRC in the sampled windows, LVS, IR drop 1.03%, power
153.2 mW, the goals; the own checks passed 6 of 6. Sign-off's worst setup
paths after the memory's enable are the west port registers behind
``rx_rebase`` (-15.4, -12.1 and -11.8 ps into ``w_rx_data[169]``,
``[102]`` and ``[99]``), which round 2 had pulled in and which the kept
round 1 had not.

.. image:: r26_final.png

The final layout of run r26 (macros dark, flops blue, logic grey, buffers
green).

What the rounds show
~~~~~~~~~~~~~~~~~~~~

The pull-in did what it was made for on the setup side: after round 3 no
setup endpoint failed on the round's extraction. Hold took its place. From
round 2 on, the worst hold path runs from ``u_reorder.out_buf``, the
register that round 1 pulled in, into the reorder memory
``u_reorder.g_bank[1].g_column[1]``, at -30.2 ps at SS. Two clock moves
add up there:

- Round 1 pulled ``u_reorder.out_buf`` in by one tree level, 40.2 ps at
  its worst corner. Its paths into it kept 253.8 ps, which is all the
  pull-in checked; the hold slack out of it was 33.0 ps.
- Round 2's memory skew moved the clock of that memory's bank
  (``clkbuf_memory_u_reorder_1_1``) later by two delay steps for the setup
  into the bank (17.1 to 57.8 ps). The skew checked setup on both sides of
  the memory and not hold.

The memory input then needed four delay buffers (at 12 ps each at FF) for
the 10 ps hold margin, and had less than the 120 ps of setup slack that
four cost at SS, so each later round listed it among the endpoints without
setup slack for a buffer (3 in round 2, 5 in rounds 3 and 4).

Run r27: local routing of small rounds (stopped)
------------------------------------------------

Commit 8594765 routes a round that changed at most 300 nets only on those
nets in detail, beside the kept wires, and falls back to routing every net
on a violation or an error. A clean checkout of it (run r27) ran beside
r26, with the same stage figures through global and detailed routing. Its
count of changed nets took every net of a cell that had any pin change,
so a register with a hold buffer at its D pin brought in its clock and
output nets too: 10,154 nets in round 1 (r26: 3,055), 4,144 in round 2
and 2,909 in round 3. Every round therefore routed every net again, as
r26's did, and its first three rounds read what r26's read (-16.2,
-30.2, -30.8 ps). It was stopped by hand in round 3, since the rest would
repeat r26 and its memory was needed for trial t28. Commit 38fcfd3 counts
only the nets that a kept cell's pin left or joined, with every net of a
new, resized, moved or removed cell.

Trial t28: hold checks on the ECO's clock moves
-----------------------------------------------

Commit 38fcfd3 lets the ECO pull a launch register in, and move a memory's
clock for setup, only where every pin whose hold the move costs stays
repairable: it keeps the 10 ps hold margin after the move, or has the setup
slack, the move's gain included, for the delay buffers that the round's
hold repair would put at it (20 ps plus 25 ps for each buffer at SS). A
dry run of the new procedures on r26's routed and round-1 databases kept
``u_reorder.out_buf`` (33.0 ps of hold and -20.7 ps of setup out of it,
40.2 ps earlier) and ``rx_rebase`` (31.2 ps and -15.4 ps, 37.6 ps
earlier), and limited one reorder bank to fewer steps.

Trial t28 runs 38fcfd3's ECO on r26's routed database in a clone of
38fcfd3, with r26's stage databases linked in (the stages before the ECO
run the same procedures in 38fcfd3; the skew's hold check is off outside
the ECO). A clean checkout of 38fcfd3 has not been run. Its rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Launches pulled in
     - Endpoint delays
     - Changed nets
     - Setup WNS (ps)
     - Hold WNS, SS / FF (ps)
     - Worst over both (ps)
   * - 1
     - 1 (``u_replay.rd_bank``; ``u_reorder.out_buf`` kept)
     - 1,119
     - 3,129
     - -24.2
     - -6.2 / -8.2
     - -24.2
   * - 2
     - 0 (``u_reorder.out_buf`` and ``rx_rebase`` kept)
     - 149
     - 557 (every net routed again)
     - -3.7
     - +2.0 / +7.8
     - -3.7
   * - 3
     - 0
     - 41
     - 147 (routed alone)
     - -2.0
     - +4.2 / +8.2
     - -2.0
   * - 4 (kept)
     - 0
     - 3
     - 12 (routed alone)
     - +5.5
     - +10.2 / +8.6
     - +5.5

With ``u_reorder.out_buf`` kept, its setup paths to the west output port
registers (``w_rx_data[121]`` and others) stay the worst, at -24.2 ps after
round 1, against -16.2 ps in r26, where the pull-in had mended them and
cost the memory's hold; the setup repair of round 2 mended them instead
(-3.7 ps over 2 endpoints), and hold kept its margin at both corners from
round 2 on.

Round 3 is the first round that routed its changed nets alone. The
detailed router started from the 147 nets' new guides beside every other
net's kept wires and read 1,053 violations after its first pass, then 87,
31 and 0, in about 22 minutes for the round at 8 threads (a round that
routes every net again took about 35). Round 3's one failing endpoint
(-2.0 ps) is a register path inside the transmit CRC
(``u_tx_stamp.s1_payload[4]`` into ``u_tx_crc.s2_partial[13]``).

Round 4 changed 12 nets, routed them alone (one violation after the first
pass, none after the second; the router's whole run took 12.6 minutes) and
read +5.5 ps over setup and hold with no failing endpoint: hold +10.2 ps
at SS and +8.6 ps at FF. The stage kept round 4, with no routing
violation left, in 7,869 s for the four rounds (r26: 10,352 s).

The kept database went through ``make final gds signoff`` in the same
clone (signoff 1.6d, the project's limits, no pending row), which ended::

    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +5.5 ps, hold +8.6 ps at its worst mode and corner, port-register
spread 39.4 ps, clock slew 46.8 ps at TT, IR drop 1.04%, power 153.2 mW
and 72,120 placed instances (sign-off's figures). ``lock`` reads N/A in a
clone; in the project's own folder ``signoff run --only lock`` passed 2 of
2. The own checks passed 6 of 6, and ``make signoff`` exited 0.

.. image:: r29_final.png

The final layout of trial t28. Run r29's final database is byte-identical
to it, so the picture serves both records.

Trial t28 is not the project's bar: its stages before the ECO are r26's
databases, linked into a clone of 38fcfd3. Those stages ran the same
procedures in eb24dd5 and 38fcfd3 (38fcfd3 adds the skew's hold check, off
outside the ECO, and changes only the ECO otherwise), and two clean
checkouts have written the same stage figures before (r19 and r21, r21
and r26), so a clean checkout of 38fcfd3 or of its successor e4f4ed1 is
expected to build this layout. Run r29, a clean checkout of 5f295d8, later
built it (``r29_clean_signoff.rst``).
