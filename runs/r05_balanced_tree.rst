Run r05: balanced clock tree and routable channel
=================================================

Run r05 took the RTL of commit 1010fa8 (the transmit input register without
its clock gate) through synthesis, placement, the clock tree and global route,
4 threads. The outline was still sized from the synthesized cells, as in r03.
The clock tree and global route scripts were those of commit 62bf159, except
that the memories were hung on the leaf with the best mix of arrival and
distance, which commit 62bf159 replaced (see below). The run was stopped in
the hold repair of the global route stage.

.. image:: r05_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup WNS / TNS after placement (ps)
     - -6.1 / -17.5
     - -23.8 / -87.6
   * - Setup WNS / TNS after the tree and repair (ps)
     - -53.3 / -1,376
     - +2.2 / 0
   * - Hold WNS after the tree, slow / fast corner (ps)
     - -13.4 / not read
     - +4.3 / -18.6
   * - Register clock arrival at SS, min to max (ps)
     - 337.6 to 501.8
     - 417.0 to 531.6
   * - Overflow at global route
     - 5,562
     - 0
   * - Setup WNS at global route, before / after repair (ps)
     - -854.7 / not run
     - -80.5 / -14.0

Clock tree
----------

The tree builder clocked the 29 ``core_clk`` gates from a short tree of
their own, so the registers behind them arrived up to 100 ps before the
ungated ones. The tree stage now delays each gate by BUFx2 cells until its
registers meet the ungated mean: 4 buffers here, leaving every gate within
-6 to +28 ps of the mean. That alone took setup after the tree from -53.3 ps
to +2.2 ps, because the gating checks and the paths out of the gated stages
lost the skew.

The memories fared worse. The leaf was chosen by arrival plus half a
picosecond per micron, so three reorder macros shared one leaf up to 80 um
away, and arrived 92 to 141 ps late at SS::

    u_reorder.g_bank\[0\].g_column\[0\].u_ram.u_ram       629.7, +141.2 against its 369 registers
    u_reorder.g_bank\[0\].g_column\[1\].u_ram.u_ram       610.3, +127.2 against its 334 registers

Commit 62bf159 takes the nearest free leaf within 15 ps of the memory's
registers, one memory per leaf.

Global route
------------

At the platform's layer adjustment of 0.25, in place of 0.5, the same
floorplan routed with no overflow (r04 had 5,562). The usage was 25% over M2
to M7 and 1,219,314 um of wire, against 1,435,905 um in r04. A trial with
the replay columns 14 um apart (run on the same RTL in another folder) left
40 overflow, so the 10 um gap stays.

After setup repair on the routed estimate, hold repair found 3,226 endpoints
at the fast corner, worst -104.3 ps (``ecc_data[117]`` through its scan
input), and had not finished its first pass after 30 minutes, so the run was
stopped. The same database timed from the placement estimate read -26.0 ps.
The difference is in the clock leaves: one leaf of ``u_tx_ecc.s5_gclk`` took
144 ps at FF once routed on M2 to M7, and 118 ps with clocks kept to M4 to
M7 (worst hold -76.3 ps then). Clocks now route on M4 to M7, and hold is
repaired in the tree stage and after detailed routing, not on the global
route estimate.

Not checked
-----------

Detailed routing, the fast corner after global route with repair, and the
sign-off command were not run on r05.
