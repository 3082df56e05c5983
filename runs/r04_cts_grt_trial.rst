Run r04: first clock tree and global route trial
================================================

The stages ``make cts`` and ``make grt`` were run once on the r03 placement
(commit 70c8e5c, with ``flow/cts.tcl`` and ``flow/grt.tcl`` as in the commit
that adds this record), 4 threads. Neither result is good enough to carry on
from. The run decided what the next clock tree and floorplan changes are.

.. image:: r04_congestion.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (r03)
     - After the tree and repair
     - At global route
   * - Setup WNS / TNS (ps)
     - -6.1 / -17.5
     - -53.3 / -1,376
     - -854.7 / -137,311
   * - Hold WNS (ps, SS, 8 ps uncertainty)
     - not read
     - -13.4
     - -445.2
   * - Clock setup skew (ps)
     - ideal
     - 357
     - 512
   * - SLVT instances
     - 228
     - 4,240
     - 4,240
   * - Overflow
     - not run
     - not run
     - 5,562

Hold was read at SS only. The fast corner was not used, because the installed
FF view of the RVT simple gates is a later release whose XOR and XNOR arcs do
not match the SS view.

Clock tree
----------

``scan_en`` was buffered first (706 buffers, largest fan-out 16). The memory
clock pins were taken off the clock before the tree and hung afterwards on the
nearest ungated leaf. Arrivals at SS, in ps::

    all registers        8,149   337.6 to 501.8, mean 411.8
    w_ port registers      527   349.7 to 460.2, mean 363.4
    e_ port registers      517   385.8 to 461.4, mean 404.1
    memory clock pins       18   479.3 to 521.8, mean 492.8

The memories arrive 62 to 147 ps after their own registers, most of which sit
behind clock gates that the tree clocks earlier than the ungated leaves. The
``w_`` port registers spread over 110 ps, beyond the kit's 30 ps port skew
limit. The tree root landed in the middle of the die rather than at the
south-centre pin. The worst setup path after the tree is ``w_tx_valid``
straight into the enable of ``u_tx_stamp``'s input clock gate (-53.3 ps), a
gating check that the RTL will have to register or budget.

Congestion
----------

::

    Layer  Usage   Overflow
    M2     42.4%   1,111
    M3     59.8%     100
    M4     44.3%   2,010
    M5     49.8%      89
    M6     39.1%   2,098
    M7     22.7%     154

The overflow is horizontal, on M2, M4 and M6, and sits where the central
channel meets the first two replay columns (x about 215 to 245 um), over their
pin edges: 2,633 of the overflow is over the east macros and 1,867 in the
east part of the channel. The middle third and the reorder banks are nearly
clean. Routed wirelength grew from 917,515 um (placement estimate) to
1,435,905 um, and slew failed on 1,725 pins, so the timing at global route
reflects detours and is not worth reading until the overflow is near zero.

Next
----

* Hang each memory on a leaf whose arrival matches its registers, and
  balance the gated branches against the free ones.
* Put the tree root at the ``core_clk`` pin and keep repair off the clock
  buffers.
* Open the channel at the replay end, or spread the replay write and read
  buses over the bank, then route again before any detailed route.
* Register the path from ``w_tx_valid`` to the input clock gate's enable.
