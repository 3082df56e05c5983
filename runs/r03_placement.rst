Run r03: placement after the RTL timing fixes
=============================================

Commit 70c8e5c, ``make place`` with 4 threads. The RTL is that of 08e8f2e:
the window registers the grants from the transmit arbitration, looks up the
received header before acceptance and searches for retries over two cycles,
and the CRC stage selects beat 7 from registered flags. Placement repair could
swap cells to SLVT for the first time.

.. image:: r03_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
   * - Synthesis cells
     - 51,589
     - 54,373
   * - Worst setup slack after global placement
     - not kept
     - -224.8 ps
   * - Worst setup slack after repair
     - -78.2 ps
     - -6.1 ps
   * - Total negative slack
     - -2,040 ps
     - -17.5 ps
   * - Failing endpoints
     - 122
     - 5
   * - Repair buffers
     - 9,557
     - 8,040
   * - SLVT instances
     - 0
     - 228 (0.3%)
   * - Utilization (check_placed)
     - 0.55
     - 0.546 of 63,116 um2

The remaining misses are four CRC tree paths in ``tx_crc`` and one header
patch path in ``rx_locate``::

    u_tx_stamp.s1_data[202] -> u_tx_crc.s2_partial[12]   -6.1
    u_tx_stamp.s1_data[159] -> u_tx_crc.s2_partial[18]   -5.1
    u_tx_stamp.s1_data[159] -> u_tx_crc.s2_partial[0]    -4.0
    u_tx_stamp.s1_data[202] -> u_tx_crc.s2_partial[49]   -2.2
    u_rx_locate.log_s0[8]   -> loc_header[17]            -0.1

The worst path is a stamp register driving 10 fF (143 ps), the control-flit
payload gate and its buffer (240 ps), then nine XOR levels. It is within the
placement target of -45 ps, and the clock tree and extraction will move it.
``check_placed`` passed every section: utilization, macros and their
orientation, keep-outs, supplies, pins, chains (eight core_clk chains of 1,018
to 1,021 flops, one ring_clk chain of 138) and layers.

Not checked in this run: hold with a built clock tree, the fast corner, the
shift mode, global routing congestion. Global placement's routability pass
reported a weighted congestion of about 1.5 in the central channel, which
only global routing can confirm.
