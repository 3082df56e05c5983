Run r30: the mended RTL laid out again
======================================

Directed bench tests showed five rules of the interface specification
broken at the ports of release 1.3's RTL. Each test was written from the
specification and fails on the RTL of 07ddd5b:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run
     - Failure on 07ddd5b's RTL
     - Cause and mend
   * - A good flit right behind a failed copy of itself is NAKed
     - ``errors``
     - ``ERROR cycle 31822: seq 66 and 67 not both at w_rx 640 cycles after the resent seq 65 arrived``, and the same with one and two idle cycles between the copies
     - ``rx_check`` counted the copy that ``reorder`` dropped at header decode as received and raised ``nak_limit`` past it. The limit and the range NAK now need ``rx_stored``, the reorder buffer's own store flag.
   * - ``CNT_UNCORRECTABLE`` counts flits of every type
     - ``errors``
     - ``ERROR cycle 28758: CNT_UNCORRECTABLE did not move by one for the uncorrectable flits of type 0 6 7 8 9 10 11 12 13 14 15 9 (type field hit)``
     - Only data, control and initialization types reached the CRC verdict. Every flit now does, and only the verdict's outputs check the type.
   * - No new flit while a marked flit waits
     - ``naks``
     - ``ERROR cycle 78308: a new flit went ahead of a marked flit at 27 of 75 offsets``
     - ``tx_stamp`` raised ``w_tx_ready`` whenever no retry was presented. ``window`` now drives ``retry_pending`` (flits marked and queued, a NAK being accepted, a mark or timer expiry in progress), which holds it low.
   * - No ACK-only control flit after a re-base
     - ``init``
     - ``ERROR cycle 57168: control flit with ACK 410 at e_tx in cycle 55899, 19 cycles after w_link_up rose, with no flit received since the reset`` and the far-end reset case at cycle 75715
     - ``acked`` took the new sequence two cycles before ``rx_expected`` and took the old one back from a control flit granted just after. It now loads with ``rx_expected`` and ignores control flits granted in the two cycles after.
   * - Requests 64 cycles apart from the first
     - ``init``
     - ``ERROR cycle 1640: power-on: request at cycle 142 came 63 cycles after the one before, INIT_INTERVAL is 64``
     - ``init_count`` ran in the first cycle out of reset, one cycle before the first request was presented. It now holds in that cycle.

With the mends (df6b7e0 and 4255fcc) all twelve runs pass, and
``signoff run --only lock,design,bench,coverage,mutants`` passed: 16 of 16
bench items, 1,231 of 1,237 lines and 560 of 572 branches, and the mutants
29 of 30 and 19 of 20 caught with the same two survivors as before. The
pipeline protocol model gained the NAK limit at the verdict
(``pipeline_receive`` passes, and ``pipeline_dropped_counted``, the old
rule, finds the loss).

The run
-------

Run r30 is one ``make signoff`` in a clean checkout of e01893b with an empty
``build/``, at 4 threads and 8 for detailed routing, continued in the same
folder after the ECO's faults below. Synthesis gave 54,407 cells, against
54,134 for release 1.3.

.. image:: r30_final.png
   :width: 600

Stage times, seconds:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Floorplan to scan
     - Placement
     - Tree
     - Global route
     - Detailed route
     - ECO, four rounds
     - Load moves
   * - 105
     - 151
     - 576
     - 679
     - 714
     - 1,473
     - 7,312
     - 2,123

Placement read -2.7 ps of setup, the tree +0.1 ps, global route -0.5 ps
with -1.6 ps of hold at SS and no overflow, and detailed routing left no
violation.

The ECO
-------

The ECO stopped in its second round. That round changed 462 nets, more
than the 300 that it routes alone, so it destroyed every wire and called
the detailed router on the kept guides, which stopped before routing::

    [ERROR DRT-0218] Guide is not connected to design for net _06245_
    Error: eco.tcl, 425 DRT-0218

Net ``_06245_`` joins ``u_reorder.buf_row0[89]`` (QN) to the scan input of
``u_reorder.buf_row1[89]`` and to one gate, so the round's incremental
global route left that net's guides short of one of its pins. The same
error was provoked on a copy of the routed database by deleting one guide
of that net, and in that session a global route of every net from the
start followed by detailed routing passed the guide check and routed.
Commit 08b53dd makes the ECO do that when the full detailed route stops on
DRT-0218. It was pulled into the run's folder and ``make signoff`` started
again there. Every stage up to detailed routing was up to date by its
inputs' content, so the ECO started again from the routed database and
repeated its first round.

In its second round the router stopped on DRT-0218 again and the new
fallback took over. The rounds read:

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoint delays
     - Changed nets
     - Setup WNS (ps)
     - Hold, SS / FF (ps)
   * - 1
     - 1,235
     - 2,862 (every net routed again)
     - -28.1
     - +1.1 / -2.8
   * - 2
     - 189
     - 462 (DRT-0218, then every net routed globally and in detail again)
     - -29.7
     - -18.9 / -10.5
   * - 3 (kept by the ECO)
     - 540
     - 1,349 (every net routed again)
     - -25.4
     - +8.5 / -2.3
   * - 4
     - 105
     - 262 (routed alone)
     - -25.5
     - +8.1 / +2.4

The stage wrapper then failed the stage, though the tool exited 0, because
its log held the ``[ERROR DRT-0218]`` line that the script had caught. The
wrapper now takes ``--handled DRT-0218`` for that stage. The finished
stage's log was judged by the new rule by hand and its stamp written with
the key that the wrapper computes. A first attempt at that stamp used the
wrong environment, so ``make`` started the ECO once more and was stopped
within a minute. That start overwrote the ECO's log, so the round figures
above come from the round reports and from lines read off the log before.

Every round failed on one path, which sizing could not repair:

::

    Startpoint: ecc_valid$_SDFF_PP0_
    Endpoint: u_tx_merge.u_data_gate.u_icg
         5   17.0  135.4  123.8  750.8 ^ _49837_/Y (NAND2x2_ASAP7_75t_SL)
        19   20.8   65.7   77.0  827.8 ^ place14605/Y (BUFx5_ASAP7_75t_L)
        39   41.4   49.6   52.6  880.4 ^ load_slew26997/Y (BUFx16f_ASAP7_75t_R)
        14   15.3   99.9  132.3 1012.7 ^ place14604/Y (BUFx2_ASAP7_75t_L)
         2   15.2  102.7   74.9 1087.6 ^ _76213_/Y (OR2x2_ASAP7_75t_L)
                                  -25.4   slack (VIOLATED)

The OR gate sits 2.9 um from the NAND gate, at x 211.7 and 210.4 um,
while the three repair buffers between them stand at 254.7, 254.4 and
222.4 um: the enable of the transmit data clock gate travels about 100 um
through three buffers to reach a gate beside its source. The placement's
repair buffering had put the OR gate in the cluster of the last buffer.

A new stage after the ECO (``flow/eco_pins.tcl``) moves such loads: on
each failing setup path, an input pin fed through a chain of buffers moves
to the chain's earlier net when that net's driver lies within 20 um and the
way through the buffers is at least 20 um longer. Buffers do not invert,
so the logic is unchanged and equivalence checks it again. It moved one
pin, ``_76213_/B``, from ``net14595`` to ``_12067_``. The stage starts from
the ECO round with the least total negative slack among those within 1 ps
of the best worst slack, which is round 4 here, since the ECO's ranking by
the worst alone kept round 3, whose other misses (-5.3 ps of setup, -2.3
ps of hold at FF) no later stage repairs. Routing the two changed nets
alone from the saved database failed: the router took every net again from
its guides and reported 2.4 million violations halfway through its first
pass, so the stage routes every net again in detail on the kept guides, as
the ECO's large rounds do.

The stage took 2,123 s, most of it in detailed routing. After it the flow read +8.5 ps of setup
and +1.8 ps of hold at FF, fill and the netlist took 200 s, and the GDS
11 s.

Sign-off
--------

The ``signoff run`` of ``make signoff`` ended::

    PASS  slack        36 of 36 items passed, 303 s
    PASS  gatesim      24 of 24 items passed, 270 s
    FAIL  clocks       14 of 16 items passed, 1014 s
            fail port_skew/func/SS/core_clk: 0.064289 ns (at most 0.04545), u_tx_stamp.s1_data[128]$_DFF_P_/CLK at 0.3858, mean 0.4501; 1 of 1107 port registers over
            fail port_skew/func/TT/core_clk: 0.045528 ns (at most 0.04545), u_tx_stamp.s1_data[128]$_DFF_P_/CLK at 0.2755, mean 0.321; 1 of 1107 port registers over
    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 1.0652e+06, recorded as 1.12e+06 (within 2.24e+04)
    SIGNOFF FAIL forth_fec (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst setup path runs from ``u_replay.rd_bank`` to
``u_replay.hold_beat[106]`` (+8.5 ps at SS), and the worst hold is +1.8 ps
at FF. The workload run on the final netlist, from random starts and from
all ones, printed ``tx_latency_cycles 6``, ``rx_latency_cycles 17``,
``retry_latency_cycles 4`` and 265.1 Gb/s both ways. The port register
that fails the spread, ``u_tx_stamp.s1_data[128]``, is a ``w_tx`` input
register. The ``w_`` port registers' earliest clock arrival at SS read 417.2 ps
after the tree, 420.7 ps at global route and 385.8 ps on the final layout,
so the ECO's rounds, which routed every net again and in round 2 routed
every net globally from the start, moved it. That was read from the
stage reports and not traced further, and no repair was run. The record
check failed because release 1.3's figures were still in
``runs/signoff.csv``. The own checks passed 6 of 6, SLVT at 5.2% of the
instances without fill, and ``make signoff`` exited 1 on the sign-off
verdict. ``signoff run --record`` on the same layout then wrote r30's figures
to ``runs/signoff.csv`` and ended SIGNOFF FAIL with 26 checks passing, on
the port-register spread alone (``record`` N/A while it writes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29 (release 1.3)
     - Run r30 (release 1.4)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks, record)
   * - Setup, func, SS (ps)
     - +5.5
     - +8.5
   * - Hold, func and shift, SS / TT / FF (ps)
     - +10.2 / +13.1 / +8.6
     - +8.3 / +9.8 / +1.8
   * - Output budgets, SS (ps)
     - +21.6
     - +24.6
   * - Port-register spread, SS (ps)
     - 39.4
     - 64.3
   * - Clock slew, TT (ps)
     - 46.8
     - 42.6
   * - IR drop
     - 1.04%
     - 1.00%
   * - Power (mW)
     - 153.2
     - 152.8
   * - Synthesized cells
     - 54,134
     - 54,389 (sign-off's count)
   * - Placed instances
     - 72,120
     - 71,009
   * - Wire length (um)
     - 1,119,950
     - 1,065,246
   * - Own checks
     - 6 of 6
     - 6 of 6 (scan shift through all 9 chains in 265 s)

Views
-----

``make views`` with run r30's folder as ``FLOW_OUT`` wrote the views in
2,042 s. The model comparison ended::

    views: model comparison PASS, 339444 arcs, none optimistic by more than 0.001 ps

The lowest margin of every port group at every corner is 0.00 ps and the
highest 2.0 ps (output slews swept over the table loads). The same check
on run r30's routed database, before the ECO, passed the same 339,444 arcs
in 931 s, and on a placed stand-in database of release 1.3's RTL the
writer's own model read 48 to 102 ps optimistic on the output arcs and 38
to 79 ps on the input checks. ``make test-views`` on the same views
moved the hold arc of ``e_rx_data[7]`` 0.5 ps to the optimistic side, and
the comparison failed on it::

    optimistic: SS e_rx_data[7] hold fall to core_clk, model 383.3882, block 383.8861, margin -0.4979
    views: model comparison FAIL, 2 of 113148 arcs optimistic by more than 0.001 ps, 0 figures without a counterpart
    test-views: PASS, the comparison fails on a model with e_rx_data[7]:hold:0.5 made optimistic

Not run
-------

A clean checkout of the final flow (572bfab) through ``make signoff`` was
not run, so the stages after detailed routing have run once, in this
folder. No repair of the port-register spread was tried.
