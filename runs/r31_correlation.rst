Run r31: the global-route estimate against the routed extraction
=================================================================

Run r31 builds commit b698a6c. Its stages through detailed routing were
compared as soon as its routed database was written, with ``make
correlate`` and run r31's folder as ``FLOW_OUT``. The method and its
checks are those of ``r30_correlation.rst``. The run took 548 s at 4
threads, beside run r31's own ECO.

The global route database and the routed database hold the same netlist
(79,923 instances, 70,369 nets), so the estimate is rebuilt from
``7_grt.odb``'s own guides. The estimate read back from its SPEF file, with
the pin capacitance put back, timed within 0.43 ps of the estimate itself
at every endpoint (-0.001 ps on average).

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup WNS / TNS, SS (ps)
     - Hold WNS / TNS, FF (ps)
   * - Estimate, constraints read on it
     - -1.8 / -6.2
     - -18.1 / -114.1
   * - Estimate
     - -1.8 / -6.2
     - -18.5 / -120.0
   * - Estimate with the 1,538 clock nets extracted
     - -7.4 / -25.8
     - -13.0 / -73.0
   * - Extraction
     - -69.3 / -439.0
     - -8.6 / -85.1

The extraction row is what the ECO's first extraction of run r31 reported.
The global route stage reported -1.8 / -6.2 ps of setup and -17.4 / -104.0
ps of hold at FF. Its hold differs from the first row at the west input
ports (``u_tx_stamp.s1_data[192]``, the worst, has the same required time
and an arrival 0.7 ps later in the stage), since the stage reads its
constraints before its repairs and the script on the final estimate.

Estimate less extraction
------------------------

A positive difference means that the estimate was optimistic.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Setup, SS: mean / SD (ps)
     - Setup, SS: 5th / 95th percentile (ps)
     - Hold, FF: mean / SD (ps)
     - Hold, FF: 5th / 95th percentile (ps)
   * - All
     - 19,901 / 19,895
     - -0.1 / 14.0
     - -23.3 / +23.5
     - -1.1 / 5.6
     - -12.2 / +6.2
   * - Register D pins
     - 8,289 / 8,283
     - -3.5 / 16.5
     - -34.3 / +22.4
     - +0.2 / 5.6
     - -9.5 / +8.9
   * - Register SI pins
     - 8,289
     - -1.2 / 6.5
     - -10.2 / +9.5
     - +0.1 / 2.8
     - -4.8 / +4.0
   * - Memory pins
     - 2,736
     - +12.2 / 15.2
     - -16.9 / +33.6
     - -8.3 / 6.7
     - -18.4 / +3.0
   * - Output ports
     - 555
     - +6.0 / 13.3
     - -14.3 / +28.5
     - -2.7 / 5.8
     - -13.0 / +6.1
   * - Clock gate enables
     - 32
     - -22.1 / 19.0
     - -50.2 / +3.5
     - +2.2 / 4.5
     - -4.2 / +8.1

The extremes are -81.0 and +71.9 ps in setup and -39.4 and +34.5 ps in
hold. The worst endpoints of either timing again sit in the tails::

    check                endpoints  count  estimate less extraction  clock nets  data nets
    -----  -----------------------  -----  ------------------------  ----------  ---------
    setup   20 worst by extraction     20                     +31.3        +0.0      +31.2
    setup  200 worst by extraction    200                      +7.6        -0.1       +7.7
    setup                      all  19901                      -0.1        -0.5       +0.4
    setup     20 worst by estimate     20                      -3.2        -0.9       -2.3
    setup    200 worst by estimate    200                      -8.8        -1.5       -7.3

The window's slot registers lead the routed list as in run r30:
``u_window.nak_slot_wrap`` reads -69.3 ps routed and +0.2 ps in the
estimate, with a data nets' share of 75.3 ps.

.. list-table::
   :header-rows: 1

   * - Share
     - Setup, SS: mean / SD (ps)
     - Setup, SS: 5th / 95th percentile (ps)
     - Hold, FF: mean / SD (ps)
     - Hold, FF: 5th / 95th percentile (ps)
   * - Clock nets
     - -0.5 / 7.4
     - -12.2 / +12.4
     - -1.0 / 3.6
     - -8.9 / +4.1
   * - Data nets
     - +0.4 / 12.2
     - -19.6 / +20.9
     - -0.1 / 4.2
     - -7.1 / +4.9

In the estimate the clock reaches the capture pins 29.2 ps later at SS and
15.7 ps later at FF, and the launch side 31.7 ps later at SS. Memory pins
(capture 35.1 ps later) take +8.8 ps of setup from the clock nets, clock
gate enables (26.9 ps) -9.7 ps, register D pins (28.2 ps) -3.8 ps and
output ports (28.9 ps at the budgets' reference register) +3.5 ps. In run
r30 the output ports took +15.5 ps from the clock nets, with 38.7 ps at
their reference register, and that change accounts for the fall of their
setup difference from +18.1 to +6.0 ps.

Wires
-----

.. list-table::
   :header-rows: 1

   * - Nets
     - Length, guides / routed (um)
     - Vias, guides / routed
     - Resistance, estimate / extraction (kohm)
     - Capacitance, estimate / extraction (fF)
   * - Signal
     - 1,018,085 / 1,034,774
     - 419,935 / 794,012
     - 42,310 / 37,538
     - 186,905 / 189,447
   * - Clock
     - 27,055 / 27,547
     - 27,441 / 39,667
     - 1,688 / 1,362
     - 5,468 / 4,933

The estimate's pin connections hold 12,613 fF of the signal nets' and 704
fF of the clock nets' capacitance. The routed signal wires have 11.8% less
M2 and 17.2% more M4 than the guides, and the extraction's M2 resistance is
30.5 ohm per um against the estimate's 46.2, as in run r30. Per net, the
extracted wire capacitance over the estimate's has a median of 0.82 for
signal nets (0.25 and 1.22 at the 5th and 95th percentiles) and 0.85 for
clock nets, and the largest differences either way are again the memories'
read-data nets.

Run r31 repeats run r30's figures: no offset over all endpoints, a spread
of 14 ps in setup, about 30 ps of later clock in the estimate with clock
nets 11% heavier, and a data nets' share that averages zero.

Not checked
-----------

As for run r30, the delay effect of the pin connections and of the M2
value was not separated, only the slow and fast corners were timed, and
the pin capacitance of the written estimate was put back in equal shares.
Run r31's later stages had not finished when it was compared.
