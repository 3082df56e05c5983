Run r30: the global-route estimate against the routed extraction
=================================================================

The global route stage times the design on ``estimate_parasitics
-global_routing`` with the platform's layer values, and the ECO and
sign-off time the extraction of the routed wires. In run
r30 the global route stage read -0.5 ps of setup and the first extraction
after detailed routing -54.8 ps. This record compares the two on the same
netlist at every endpoint, not on the worst ones alone.

``make correlate`` with run r30's folder as ``FLOW_OUT`` (``flow/correlate.tcl``
and ``scripts/correlate.py``) took 482 s at 4 threads, beside run r31's
detailed routing. The global route database and the routed database hold
the same netlist: 80,333 instances with the same masters, places and
orientations, and 70,779 nets with the same pins. So the estimate is the one
that the global route stage timed, rebuilt from ``7_grt.odb``'s own guides,
and the extraction is that of ``8_route.odb`` with the ECO's rules.

Every timing below covers the same 19,901 setup endpoints at SS and 19,895
hold endpoints at FF, and the same 1,005 drivers without parasitics. Except
for the first row, the constraints are read on the extraction, as the ECO
and sign-off read them, and kept while the parasitics change.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup WNS / TNS, SS (ps)
     - Hold WNS / TNS, FF (ps)
   * - Estimate, constraints read on it (the global route stage)
     - -0.5 / -0.5
     - -13.5 / -52.4
   * - Estimate
     - -0.4 / -0.4
     - -9.9 / -33.0
   * - Estimate with the 1,538 clock nets extracted
     - -7.9 / -28.8
     - -6.7 / -31.4
   * - Extraction
     - -54.8 / -463.1
     - -7.9 / -73.4

The first and last rows are the figures that the stage reports of run r30
give for the global route and for the ECO's first extraction. The script
reads the constraints on the final estimate, while the global route stage
reads them before its repairs, which can move the port budgets a little. In
run r30 the two gave the same figures.

Reading the estimate back
-------------------------

The estimate reaches the other timings as a SPEF file written by
``estimate_parasitics -spef_file``. That writer lists no capacitor at a pin
node, while each net's total counts the half of each pin's wire that the
estimate places there. Read back as written, the file timed 3.5 ps more
setup slack on average than the estimate itself, and up to 21.1 ps. The
script puts each net's missing capacitance back, shared equally among its
pins, and checks the result against the estimate itself::

    estimate written, its pin capacitance put back, and read again, against the estimate itself: -0.004 ps on average, at most 0.232 ps apart

It fails above 1 ps. Read over the estimate, ``read_spef`` leaves every net
that the file does not hold without parasitics (a file of the clock nets
alone left 70,244 drivers without parasitics), so the clock case is one file: the estimate
with each clock net's extracted network in its place, its coupling grounded
on the clock net as OpenSTA grounds it. The script checks that in this
timing every clock net carries its extracted wire capacitance and every
other net its estimate.

Estimate less extraction
------------------------

Differences are the estimate's slack less the extraction's, so a positive
figure means that the estimate was optimistic. Setup at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean (ps)
     - SD (ps)
     - 5th / 95th percentile (ps)
     - Lowest / highest (ps)
   * - All
     - 19,901
     - -0.3
     - 14.4
     - -23.6 / +25.5
     - -94.3 / +68.4
   * - Register D pins
     - 8,289
     - -4.9
     - 15.7
     - -29.2 / +20.9
     - -94.3 / +68.4
   * - Register SI pins
     - 8,289
     - -1.3
     - 7.4
     - -13.1 / +11.1
     - -45.3 / +44.9
   * - Memory pins
     - 2,736
     - +12.7
     - 15.4
     - -14.8 / +36.0
     - -52.0 / +56.0
   * - Output ports
     - 555
     - +18.1
     - 14.3
     - -11.2 / +40.4
     - -51.0 / +57.7
   * - Clock gate enables
     - 32
     - -20.2
     - 15.9
     - -36.2 / +3.8
     - -43.9 / +36.2

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean (ps)
     - SD (ps)
     - 5th / 95th percentile (ps)
     - Lowest / highest (ps)
   * - All
     - 19,895
     - -1.0
     - 6.4
     - -13.6 / +7.4
     - -31.5 / +38.1
   * - Register D pins
     - 8,283
     - +0.9
     - 5.9
     - -9.2 / +9.2
     - -24.4 / +38.1
   * - Register SI pins
     - 8,289
     - 0.0
     - 3.7
     - -6.8 / +6.0
     - -20.3 / +17.5
   * - Memory pins
     - 2,736
     - -8.4
     - 7.4
     - -20.0 / +3.6
     - -31.5 / +20.8
   * - Output ports
     - 555
     - -9.3
     - 6.5
     - -18.9 / +4.7
     - -25.5 / +24.7
   * - Clock gate enables
     - 32
     - +5.2
     - 5.9
     - -5.3 / +13.5
     - -6.2 / +22.5

Over every endpoint the estimate carries no offset worth the name, but a
spread of 14.4 ps in setup. The worst endpoints of either timing sit in the
tails of that spread, so a comparison of the worst endpoints finds an
offset in whichever direction it was picked::

    check                endpoints  count  estimate less extraction  clock nets  data nets
    -----  -----------------------  -----  ------------------------  ----------  ---------
    setup   20 worst by extraction     20                     +30.1        -1.3      +31.4
    setup  200 worst by extraction    200                      +5.0        +0.5       +4.5
    setup                      all  19901                      -0.3        -0.8       +0.5
    setup     20 worst by estimate     20                      -8.3        -2.9       -5.4
    setup    200 worst by estimate    200                      -8.3        -3.2       -5.1

Eight of the nine worst routed endpoints are the window's slot registers
(``u_window.nak_slot_wrap`` at -54.8 ps routed, +8.5 ps in the estimate),
and at each of them the data nets' share is 31 to 68 ps. On the routed
worst path the first two nets after the launching register, driven by an
x1 register output and an x1 inverter, are extracted 26% and 35% above
their estimate (``_02691_`` 12.6 against 10.0 fF, ``_26626_`` 7.1 against
5.2 fF).

The clock nets' share and the data nets' share
----------------------------------------------

The clock nets' share is the estimate less the estimate with the clock nets
extracted, and the data nets' share is the latter less the extraction. The
two add up to the difference above.

.. list-table::
   :header-rows: 1

   * - Share
     - Mean (ps)
     - SD (ps)
     - 5th / 95th percentile (ps)
     - Lowest / highest (ps)
   * - Clock nets, setup
     - -0.8
     - 9.6
     - -17.3 / +16.5
     - -38.9 / +30.3
   * - Data nets, setup
     - +0.5
     - 11.3
     - -16.6 / +20.6
     - -76.6 / +71.2
   * - Clock nets, hold
     - -0.9
     - 4.7
     - -10.5 / +6.8
     - -20.0 / +11.7
   * - Data nets, hold
     - -0.1
     - 4.2
     - -7.3 / +4.9
     - -26.0 / +35.2

In the estimate the clock reaches the capture pins 30.8 ps later at SS (SD
8.2 ps) and 17.0 ps later at FF than on the extracted clock nets, and the
launch side moves by about as much (data arrival 33.8 ps later at SS). The
shift cancels on register paths and shows where the two ends sit on
different parts of the tree:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Capture clock later in the estimate, SS (ps)
     - Clock nets' share of setup (ps)
     - Clock nets' share of hold (ps)
   * - Register D pins
     - +29.4
     - -5.5
     - +0.9
   * - Memory pins
     - +38.1
     - +9.5
     - -6.9
   * - Output ports (the budgets' reference register)
     - +38.7
     - +15.5
     - -8.2
   * - Clock gate enables
     - +26.4
     - -14.2
     - +2.7

The means are over the endpoints of each kind. The data nets' share has no
mean of its own (+0.5 ps setup, -0.1 ps hold). No endpoint kind departs from
it by more than 6 ps on average, and the 296 ``ring_clk`` endpoints by -11.3
ps in setup.

Reading the constraints on the estimate, as the global route stage does,
moves only the ports and the registers behind them: the output ports by
-6.0 ps in setup and +3.0 ps in hold on average, every other kind by 0.4 ps
or less.

Wires layer by layer
--------------------

The global route's segments are costed with the estimate's layer values,
and the routed wires are extracted a second time with every wire and via in
a segment of its own, whose totals equal the timed extraction's (189,859 and
189,858 fF for the signal nets). Signal nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Length, guides / routed (um)
     - Resistance, guides / routed (kohm)
     - Capacitance, guides / routed (fF)
     - Capacitance per um, guides / routed (fF)
   * - M2
     - 199,009 / 175,393
     - 9,200 / 5,354
     - 36,725 / 33,378
     - 0.185 / 0.190
   * - M3
     - 287,859 / 298,717
     - 10,457 / 9,516
     - 44,317 / 50,145
     - 0.154 / 0.168
   * - M4
     - 155,273 / 181,996
     - 3,153 / 3,318
     - 29,414 / 35,866
     - 0.189 / 0.197
   * - M5
     - 198,761 / 200,525
     - 3,836 / 3,819
     - 34,106 / 36,633
     - 0.172 / 0.183
   * - M6
     - 127,447 / 128,395
     - 1,512 / 1,529
     - 22,449 / 23,966
     - 0.176 / 0.187
   * - M7
     - 50,787 / 50,754
     - 636 / 636
     - 7,467 / 9,871
     - 0.147 / 0.195
   * - Vias V1 to V6
     - 424,040 / 802,527 vias
     - 7,121 / 13,524
     -
     -
   * - Pin connections of the estimate
     -
     - 6,530 / none
     - 12,659 / none
     -
   * - Whole nets
     - 1,019,136 / 1,035,779
     - 42,446 / 37,697
     - 187,138 / 189,858
     -

Resistance is the sum of each net's resistors. The routed wires have 12%
less M2 and 17% more M4 than the guides and nearly twice the vias (V2
444,850 against 179,675, V3 123,964 against 34,001). Per um, the
extraction's M2 resistance is 30.5 ohm against the estimate's 46.2 (the
extraction rules give 29.7), M3 31.9 against 36.3 and M4 18.2 against 20.3,
and M5 to M7 agree within 2%. The extraction's capacitance per um is 3 to
9% above the estimate's on M2 to M6 and 32% above on M7.

Clock nets:

.. list-table::
   :header-rows: 1

   * - Part
     - Length, guides / routed (um)
     - Resistance, guides / routed (kohm)
     - Capacitance, guides / routed (fF)
   * - M2
     - 8,117 / 7,963
     - 375 / 243
     - 1,498 / 1,504
   * - M3
     - 5,823 / 6,604
     - 212 / 215
     - 896 / 1,090
   * - M4 to M7
     - 13,081 / 12,905
     - 249 / 232
     - 2,363 / 2,318
   * - Vias V1 to V6
     - 27,573 / 39,742 vias
     - 460 / 669
     -
   * - Pin connections of the estimate
     -
     - 389 / none
     - 704 / none
   * - Whole nets
     - 27,020 / 27,471
     - 1,685 / 1,359
     - 5,460 / 4,913

Per net, the extracted wire capacitance over the estimate's has a median of
0.83 for the signal nets (5th and 95th percentiles 0.25 and 1.22) and 0.84
for the clock nets (0.51 and 1.08). The largest differences either way are
on the memories' read-data nets, for example
``u_replay.g_bank[0].g_part[3].u_ram.rdata[63]`` (42.2 fF estimated, 26.5
fF extracted) and ``u_reorder.g_bank[0].g_column[1].u_ram.rdata[14]`` (17.0
against 30.2 fF). The estimate of ``u_replay.g_bank[0].g_part[3].u_ram.rdata[6]``
holds one 219 um run on M2 at 10.1 kohm, where its extraction sums 7.2 kohm.

What the figures show
---------------------

The estimate of run r30 is not offset from the extraction. Its differences
spread with an SD of 14.4 ps in setup and 6.4 ps in hold, and the tens of ps
between the stages' worst slacks are that spread read at the worst
endpoints.

The clock nets carry the one systematic part. The estimate gives them 11%
more capacitance and 24% more resistance than the extraction, with layer
lengths within 2%. The estimate's pin connections (the wire from each pin to
its global route cell) hold 704 fF, more than all of the extra capacitance.
Those connections (389 kohm) and the estimate's M2 value (375 against 243
kohm on about the same length) more than cover the extra resistance, while
the routed clock wires carry 209 kohm more in vias. With the estimate the
clock arrives about 31 ps later at SS, which costs little on register paths
and moves the setup of memory pins, output ports and clock gate enables by
9 to 16 ps either way.

The data nets' share averages zero, so the differences in the layer values
(the estimate's M2 resistance above the extraction's, its capacitance per um
below it on every layer) do not add up to an offset there. Its spread goes
with the route of each net: the routed wires take other layers and twice
the vias, and per-net capacitance departs from the estimate by a factor of
0.25 to 1.22 between the 5th and 95th percentiles. The script's path for a
routed netlist that differs from the global route's was also run once by
hand on run r30: a global route of every net from the start on the routed
database, with its wires dropped in the session. It differed from the
stage's own global route by an SD of 10.8 ps per setup endpoint (mean +0.1
ps, WNS -38.8 against -0.5 ps), so two global routes of one netlist
disagree nearly as much as the estimate and the extraction. Timed as the
stage times it, that route read an SD of 17.3 ps against the extraction,
where the stage's own read 14.2 ps.

Not checked
-----------

The delay effect of the estimate's pin connections and of its M2
resistance was not separated, and no other layer values were tried. Only
the flow's slow and fast corners were timed, not TT and not sign-off's own
sessions, which time one corner at a time. The pin capacitance that the
SPEF writer leaves out is put back in equal shares, which is within 0.23 ps
of the estimate at every endpoint but not its exact placement. In the clock
case the data nets keep their estimate, so the coupling that the extraction
gives a data net toward a clock net is absent there. The databases after
the ECO (``final.spef``) were not compared.
