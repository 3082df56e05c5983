Forth-FEC integration
=====================

``forth_fec`` is handed over as one hard block in ASAP7: a 323.136 x
215.730 um outline with 18 SRAM macros inside, the host link controller to
the west, the optical DSP's framer to the east and the register ring on the
north. You place it in the extender from the views listed below. Every
measured figure on this page comes from the final layout of run r29, which
is release 1.3, unless the text names another run. Run r29 is one
``make signoff`` from a clean checkout of commit 5f295d8, and it passes
sign-off (SIGNOFF PASS with no pending row). The worst setup slack is
+5.5 ps at SS in the functional mode. Hold passes at every corner in both
modes, with a worst slack of +10.2 ps at SS, +13.1 ps at TT and +8.6 ps at
FF. The ``core_clk`` port registers clock within 39.4 ps of their mean
arrival, against the 45.45 ps that sign-off allows.

Building the views
------------------

Run ``make setup`` once, which unpacks the memories and the slow and fast
cell libraries under ``build/``. Then ``make views`` reads the final stage's
database in ``build/flow`` and writes the views to ``build/views``. To take
them from another run or write them elsewhere, set both folders, for example
``make views FLOW_OUT=build/flow8 VIEWS_OUT=build/views_test``. The target
unpacks the typical libraries itself, and redoes a step only when its
inputs have changed. Views are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``forth_fec.gds``
     - Final layout with fill.
     - Copy of the flow's GDS when it is newer than the database, otherwise streamed again from the DEF.
   * - ``forth_fec.lef``
     - Abstract: outline, signal pins, supply pins, obstructions.
     - ``write_abstract_lef``, then the checks below.
   * - ``forth_fec_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode.
     - ``write_timing_model``, one session per corner.
   * - ``forth_fec.v``
     - Netlist without fill, taps and decaps.
     - ``write_verilog``. It is identical to the final stage's netlist.
   * - ``forth_fec_physical.v``
     - Netlist with every cell and the supply connections.
     - ``write_verilog -include_pwr_gnd``.
   * - ``forth_fec_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics.
     - The final stage's extraction.
   * - ``forth_fec_func.sdc``, ``forth_fec_shift.sdc``
     - Constraints of both modes as OpenSTA resolved them.
     - ``write_sdc`` on the final database with propagated clocks.
   * - ``forth_fec_pins.csv``
     - Pin order.
     - OpenDB.
   * - ``reports/``
     - Clock insertion at each corner and the model comparison.
     - The same sessions.

The platform has one extraction rule set, so the three parasitic files are
identical copies of one extraction. Only the cell libraries differ between
corners.

Outline and pins
----------------

The die runs from (0, 0) to (323.136, 215.730) um and the core is inset by
4.32 um on every side. Every signal pin is a 0.2 um stub that touches the die
edge. ``forth_fec_pins.csv`` lists each port with its direction, edge, layer
and the centre of its pin in um. It is ordered along each edge from the
bottom on the west and east and from the west on the north and south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - West
     - ``w_rx_*`` (260), then ``w_tx_*``, ``w_crd_*`` and ``w_link_up`` (269)
     - M4 and M6
     - y 88.860 to 107.340, then 108.396 to 126.864
   * - East
     - ``e_rx_*`` (258), then ``e_tx_*`` (258)
     - M4 and M6
     - y 88.860 to 107.340, then 108.396 to 126.864
   * - North
     - ``r_in_data``, ``r_in_valid``, ``ring_rst_n``, ``ring_clk``, ``r_out_valid``, ``r_out_data`` (36)
     - M5
     - x 144.780 to 178.380
   * - South
     - ``scan_in``, ``scan_out`` in pairs, ``scan_en``, ``core_rst_n``, ``core_clk`` (21)
     - M5
     - x 23.484 to 299.628

The receive bus lies in the south half of the central channel and the
transmit bus in the north half on both sides, so the two never cross. On the
west and east edges the pins take M4 and M6 tracks mixed, in order of
height. The pin shapes are 0.024 um wide on M4 and M5 and 0.032 um on M6.

Supply
------

The block draws ``VDD`` and ``VSS`` from straps on M8 and M9 that are its
supply pins. They cover the core, not the die margin. Straps on M5 and M6
below them feed the rails and the macros.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - First centre (um)
     - Straps
   * - ``VSS``
     - M8
     - horizontal
     - 0.448
     - 5.4
     - y 6.720
     - 38
   * - ``VDD``
     - M8
     - horizontal
     - 0.448
     - 5.4
     - y 8.320
     - 38
   * - ``VSS``
     - M9
     - vertical
     - 0.6
     - 21.6
     - x 8.320
     - 15
   * - ``VDD``
     - M9
     - vertical
     - 0.6
     - 21.6
     - x 10.520
     - 15

The M8 straps run from x 4.320 to 318.816 um and the M9 straps from y 4.311
to 211.419 um. The block has no other supply pin, so your grid must land on
these straps.

Keep-outs
---------

The abstract obstructs M1 to M7 over the whole outline, so nothing of yours
may be routed over the block below M8. Reach each signal pin from outside the
die edge on the pin's own layer. M8 is free between the straps except for
2,340 via landings under the M9 straps, which are obstructions. M9 is free
between the straps. The abstract carries no halo and no antenna figures. It
leaves out the Vt implant layers, because the rows stop 4.32 um inside the
die edge.

Clocks
------

Both clocks enter at the middle of their edge. Your tree must reach each
clock pin so that the block's registers clock at the same time as yours,
which means treating the pin as a sink with the mean insertion delay below.
The figures are measured on the final layout, midway between early and late
arrival. The first is from an ideal edge at the pin, as the timing model
assumes. The second is with the drivers of the constraints at the pin
(BUFx4 on ``core_clk``, BUFx2 on ``ring_clk``), because the pin's net is
large and a slow edge there delays the whole tree. On run r08 the net was
about 30 fF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Corner
     - Ideal edge, mean (min to max), ps
     - Driven, mean (min to max), ps
   * - ``core_clk``
     - south, x 162.540
     - 909 ps
     - SS
     - 425.9 (357.4 to 543.1)
     - 487.2 (416.6 to 608.0)
   * -
     -
     -
     - TT
     - 311.4 (258.0 to 390.7)
     - 344.1 (289.9 to 425.0)
   * -
     -
     -
     - FF
     - 244.9 (200.1 to 302.6)
     - 264.6 (219.9 to 322.1)
   * - ``ring_clk``
     - north, x 162.060
     - 10 ns
     - SS
     - 113.8 (106.4 to 125.8)
     - 154.3 (147.2 to 165.9)
   * -
     -
     -
     - TT
     - 81.3 (75.5 to 90.1)
     - 106.6 (101.0 to 115.0)
   * -
     -
     -
     - FF
     - 63.3 (58.4 to 70.1)
     - 79.9 (75.2 to 86.4)

The flow skews the clock of each memory for setup, so the memory clock pins
do not arrive with the registers. At SS with the driver their mean is
560.6 ps (415.0 to 673.7), against 487.2 ps for the registers. Each of the
eight reorder memories (``u_reorder``) clocks 124.9 to 203.0 ps after its own
registers. The replay and receive delay memories (``u_replay``,
``u_rx_delay``) stay closer to theirs, from 92.6 ps before to 21.0 ps after.
The block's own timing covers these offsets. The two clocks are
asynchronous, and every crossing inside the block is synchronized.

Resets
------

Each reset is active low and asynchronous at its pin, and is synchronized
inside the block by two flops in each clock. Keep it asserted for at least
the lengths below (interface specification, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
   * - ``core_rst_n``
     - south, x 161.580
     - 4 ``core_clk`` cycles and 5 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - north, x 161.100
     - 4 ``ring_clk`` cycles and 4 ``core_clk`` cycles

The constraints bound both resets to one ``core_clk`` period from the pin to
the first synchronizer flop and exempt them from hold.

Port budgets
------------

The block's constraints give each port a share of its clock, counted from
the mean clock arrival at the block's registers rather than from the clock
pin (design plan, section Timing constraints). The delays below are your
side's share. A west input, for example, may reach its pin up to 330 ps after
the edge at the block's mean register, and a west output leaves you 330 ps
before the next edge there. The block is closed with the drivers and loads
in the table, so drive each port no more weakly and load it no more
heavily.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Driver and load
   * - ``w_*``
     - ``core_clk``
     - 330 ps
     - 330 ps
     - BUFx4, 4 fF
   * - ``e_*``
     - ``core_clk``
     - 430 ps
     - 450 ps
     - BUFx4, 12 fF
   * - ``r_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - BUFx2, 6 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 273 ps (3 ns in shift)
     - 273 ps (3 ns in shift)
     - BUFx2, 6 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 3 ns
     - 3 ns
     - BUFx2, 6 fF

Every minimum delay is 0. In the shift mode both clocks are 10 ns and the
functional ports keep their share of the period. The resolved constraints
name the register that each budget counts from as a ``-reference_pin``
inside the block, so they apply to a flat analysis with the block's netlist
and parasitics. With the timing model, use the figures of the model instead.

Timing model
------------

The model covers the functional mode at each corner. It gives setup and hold
at every ``w_``, ``e_`` and ``r_`` input against its clock, a clock-to-output
table against load at every output, setup arcs for both resets, and the
earliest and latest insertion delay of each clock. ``scan_en`` and
``scan_in`` have no arcs, because they are held low in the functional mode.
Use the shift constraints with the flat netlist to time scan.

Each model is written in a session with only its own corner's libraries,
from a copy of the functional constraints without ``set_driving_cell``.
Note that the model leaves out the on-chip variation derates and the clock
uncertainty, and that it assumes an ideal edge at the clock pin. It holds one
clock-to-output figure per output, the latest, so a hold check at your
receiving register sees the block's outputs later than they can be.

The model was compared once with the block's own timing on the same final
layout, corner by corner, with the functional constraints as signed off.
Each figure is counted from the clock edge at the clock pin: the setup and
hold that an input needs, and the clock-to-output time at the output's
``set_load``. The table gives the worst of each group at SS and the largest
difference, model minus block, at any one port of the group at each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Model, SS (ps)
     - Block, SS (ps)
     - Difference, SS
     - TT
     - FF
   * - ``w_`` inputs
     - setup
     - 8.5
     - -4.5
     - -29.3
     - -20.5
     - -18.9
   * -
     - hold
     - 370.1
     - 430.8
     - -96.4
     - -56.5
     - -36.7
   * - ``w_`` outputs
     - latest
     - 878.0
     - 976.7
     - -98.6
     - -59.6
     - -39.3
   * -
     - earliest
     - 590.4
     - 577.7
     - 31.3
     - 35.8
     - 33.3
   * - ``e_`` inputs
     - setup
     - -148.2
     - -147.5
     - -32.0
     - -22.7
     - -16.8
   * -
     - hold
     - 376.9
     - 430.7
     - -93.2
     - -56.0
     - -38.3
   * - ``e_`` outputs
     - latest
     - 851.6
     - 930.7
     - -79.1
     - -43.7
     - -26.2
   * -
     - earliest
     - 695.5
     - 659.6
     - 48.8
     - 38.9
     - 32.4
   * - ``r_`` inputs
     - setup
     - 908.5
     - 933.9
     - -25.4
     - -18.1
     - -14.4
   * -
     - hold
     - 52.4
     - 101.2
     - -50.6
     - -31.9
     - -21.3
   * - ``r_`` outputs
     - latest
     - 343.4
     - 384.3
     - -40.8
     - -26.2
     - -17.6
   * -
     - earliest
     - 285.8
     - 277.7
     - 12.4
     - 9.5
     - 7.9
   * - ``scan_out``
     - latest
     - 798.8
     - 886.7
     - -87.9
     - -51.6
     - -34.7
   * -
     - earliest
     - 467.7
     - 446.4
     - 32.5
     - 33.3
     - 32.1

The largest difference in every group lies on the optimistic side, and at
SS it reaches 98.6 ps (the latest ``w_`` outputs). Most of it comes from the
5% derates and from the slow edge that the BUFx4 of the constraints gives at
``core_clk``, which clocks the registers 61.3 ps later at SS. Both are in
the block's own timing and not in the model. In addition, a hold check at
your receiving registers sees the model's one output figure, which is up to
48.8 ps later than the block's earliest. Add these differences as margin on
the model's arcs, or time the block flat with its netlist and parasitics.
``make views`` writes the full table to ``reports/model_compare.txt``.

The installed fast view of the RVT XOR and XNOR gates is a later release
whose arcs do not match the slow view's, so the flow's own sessions, which
load both corners, keep the slow delays of those gates at the fast corner.
The fast sessions of ``make views``, for the model and for the comparison,
read the fast libraries alone, so those gates take their own fast delays
there, which is the harder case for hold.

The memories have only a typical Liberty view, which serves at every corner,
and the block's constraints derate it by 10% instead. Their timing and
power are therefore estimates. No port path starts or ends at a memory, so
the model's arcs do not rest on the memory views, but the block's internal
timing at every corner does.

Checks on the views
-------------------

``make views`` fails unless every port of the netlist has exactly one pin
shape on M4, M5 or M6 with the netlist's direction in the LEF, and one that
touches the die edge in the pin-order file. It also fails unless both supply
nets have straps on M8 and M9, no signal wire or cell shape lies on M8 or M9,
each resolved constraint file read back alone gives the same ``check_setup``
findings as its source, and OpenSTA reads each model.

Open items
----------

- The model's differences to the block's own timing listed above are not
  folded into the model.
- With the shift constraints, OpenSTA's ``check_setup`` reports 10,593
  unconstrained endpoints on the final layout, the same count as on runs
  r08, r19 and r22. They are the registers behind the 31 clock gates and
  what those registers launch into. The shift mode holds ``scan_en`` at 1,
  which holds each gate's test enable (``SE``) high, and OpenSTA then
  passes no clock edge through the ICG. Of the 5,178 scan inputs among the
  endpoints, 4,806 belong to registers behind a gate and 372 to ungated
  registers whose chain neighbour is behind one. The sign-off command's
  documentation states that it times such registers, and its shift hold
  check passes, but a flat OpenSTA analysis of the shift mode with these
  constraints leaves them untimed.
