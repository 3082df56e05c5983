Run r01: first synthesis and placement
=====================================

The first full RTL was synthesized and placed on the planned floorplan at
909 ps. The RTL was the working tree just before commit 1e34494, which
differs from it only in the window's initialization epoch.

Cell count and reorder depth
----------------------------

Synthesis gave 51,589 cells (7,145 um2 of cells, 7,901 flops, 32 clock
gates, 18 macros) with ``REORDER_DEPTH`` at 128. The same flow with the depth
at 96 gave 51,726 cells. The depth sets only comparison constants here: the
slot bitmaps, the retry marks and the storage are sized by the 128 physical
slots of the 18-macro set, so a smaller depth removes nothing and costs
throughput margin over 50 m. ``REORDER_DEPTH`` therefore stays at 128, and the
planned size of about 50,000 instances is met within 3% at synthesis.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 305.9 x 204.1 um, utilization 0.529 at floorplan
   * - Instances after repair
     - 69,043 (11,550 taps and end caps, 9,557 repair buffers)
   * - Worst setup slack, SS, 5% OCV, 30 ps uncertainty, ideal clocks
     - -78.2 ps
   * - Total negative slack
     - -2,040 ps over 122 endpoints

The failing endpoints, grouped by unit::

    46  -78.2  u_window      w_tx_valid -> retry_taken -> retry pick
     1  -61.6  retry_valid   rx_ctrl_seq -> NAK bypass (ripple subtract)
    28  -52.1  u_tx_crc      stamp_beat -> beat 7 decode -> 256-bit mux select -> CRC tree
    10  -41.4  rx_head       hdr_seq -> sequence class -> head slot
     1  -33.3  chk_pass      CRC fold and 64-bit compare
    23  -32.1  u_reorder     hdr_seq -> slot decode, fan-out 34 -> slot_cutting
     6  -25.9  loc_header    log(S0) -> mod-255 subtract -> header patch

The worst path spent 330 ps as input delay on ``w_tx_valid`` and went
combinationally through the transmit arbitration into the window's retry
search. The CRC path spent about 420 ps decoding beat 7 and fanning the
select out to 256 multiplexers before its XOR tree started.

Fixes that followed
-------------------

* The window registers ``retry_taken`` and ``ctrl_taken`` before use, looks up
  the received header in the two cycles before acceptance (``rx_check`` now
  presents the fields from beat 5), and splits the retry search over two
  cycles.
* ``tx_stamp`` presents eight registered copies of the last-beat flag to the
  CRC stage.
* Placement repair may use SLVT cells.

Not checked in this run: hold, the shift mode, congestion by global routing,
and the clock tree.
