Forth-FEC integration
=====================

``forth_fec`` is handed over as one hard block in ASAP7: a 323.136 x
215.730 um outline with 18 SRAM macros inside, the host link controller to
the west, the optical DSP's framer to the east and the register ring on the
north. You place it in the extender from the views listed below. Every
measured figure on this page comes from the final layout of run r37,
which is release 1.6, unless the text names another run. Run r37, one
``make signoff`` from a clean checkout, passes sign-off. The worst setup slack is +4.5 ps at SS in the functional mode.
Hold passes at every corner in both modes, with a worst slack of +3.8 ps
at SS, +10.3 ps at TT and +1.9 ps at FF.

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
     - Timing model of the functional mode, late figures.
     - ``write_timing_model`` for the pins and arcs, the block's own timing for the figures (see Timing model).
   * - ``forth_fec_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - The same model, early figures.
     - The same sessions.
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
arrival. The first is from an ideal edge at the pin. The second is with the
drivers of the constraints at the pin (BUFx4 on ``core_clk``, BUFx2 on
``ring_clk``), as the timing model assumes, because the pin's net is large
and a slow edge there delays the whole tree. On run r08 the net was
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
     - 408.2 (350.6 to 462.3)
     - 452.3 (392.9 to 504.6)
   * -
     -
     -
     - TT
     - 298.0 (253.4 to 343.4)
     - 322.6 (277.2 to 367.2)
   * -
     -
     -
     - FF
     - 234.8 (197.8 to 273.5)
     - 250.1 (212.9 to 288.6)
   * - ``ring_clk``
     - north, x 162.060
     - 10 ns
     - SS
     - 109.5 (101.7 to 122.1)
     - 142.9 (135.2 to 155.4)
   * -
     -
     -
     - TT
     - 78.0 (72.3 to 86.6)
     - 99.1 (93.5 to 107.5)
   * -
     -
     -
     - FF
     - 60.3 (55.8 to 66.7)
     - 74.9 (70.4 to 81.1)

The flow skews the clock of each memory for setup, so the memory clock pins
do not arrive with the registers. At SS with the driver their mean is
499.6 ps (451.2 to 580.3), against 452.3 ps for the registers. Each of the
eight reorder memories (``u_reorder``) clocks 56.3 to 124.1 ps after its own
registers. The replay and receive delay memories (``u_replay``,
``u_rx_delay``) stay closer to theirs, from 17.3 ps before to 2.6 ps after.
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

The model covers the functional mode at each corner in two Liberty files
with the same pins and arcs, which you read together. ``forth_fec_SS.lib``
holds the late figures and ``forth_fec_SS_early.lib`` the early ones, and
likewise for TT and FF. In OpenSTA, read the late file with
``read_liberty`` and then the early file with ``read_liberty -min``. Other
tools take the two files as the late and early libraries of one corner.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Pins
     - Late file
     - Early file
   * - Setup and hold
     - Every ``w_``, ``e_`` and ``r_`` input, against its clock
     - The block's setup and hold
     - The same
   * - Setup
     - ``core_rst_n`` and ``ring_rst_n``, against both clocks
     - Delay to the synchronizer and its setup time
     - The same
   * - Clock to output, against the load on your net
     - Every ``w_``, ``e_`` and ``r_`` output and ``scan_out``
     - Latest
     - Earliest
   * - Output slew, against the same load
     - The same outputs
     - Largest
     - Smallest
   * - Clock tree paths
     - ``core_clk`` and ``ring_clk``
     - Earliest and latest insertion to the registers and memories
     - The same

``scan_en`` and ``scan_in`` have no arcs, because they are held low in the
functional mode. Use the shift constraints with the flat netlist to time
scan. The resets have no hold arc, and their setup arc counts without clock
latency, as the block's ``set_max_delay`` does.

Every arc holds the block's timing as it is signed off, with the 5% on-chip
derates (10% on the memories), the clock uncertainty (30 ps for setup and
8 ps for hold) and the constraints' drivers and loads. Leave the block's
instance out of your own derates. Your own clock uncertainty at its pins
adds to the block's. Each arc counts from the clock's arrival at the clock
pin, with the edge that the constraints' driver gives there (BUFx4 at
``core_clk``, BUFx2 at ``ring_clk``), because a slower edge at the pin
delays the whole tree. The input arcs likewise assume the constraints'
drivers at the inputs (BUFx4 on ``w_`` and ``e_``, BUFx2 on ``r_``). Drive
the pins with edges like these, because the model does not follow a
different edge into the block.

The output tables run from 0 to 46.08 fF, with the constraints' own loads
among their points (4 fF on ``w_``, 12 fF on ``e_``, 6 fF on ``r_`` and
``scan_out``). The output pins have no capacitance, because the block's own
net is already in the tables. Between two points a table is linear, and
both points are moved out by whatever the straight line between them misses
of the block halfway.

Each corner's model is made in three steps. ``write_timing_model`` gives
the pins and arcs. The block's own timing with the functional constraints
gives every figure, with the outputs timed again at each load of the tables
and halfway between. A check leaves out the credit for clock path that it
shares with an input budget's reference pin, because your registers launch
from a tree of their own. Last, the writer's model is timed in a wrapper
under the constraints' drivers and loads, which gives each arc's offset from
the clock's arrival at the model's pin. Figures are rounded outward to
0.01 ps.

``make views`` then times both files in the same wrapper, with the
constraints' drivers and loads but without their derates and uncertainty,
which the arcs already hold. It compares every arc with the block at each
corner, the outputs at their own load and at each load of the tables and
halfway between. An arc's margin is how far the model lies on the safe side
of the block: a later setup, hold or latest figure, an earlier earliest
figure, a wider range of insertion. ``make views`` fails when any margin is
below -0.001 ps, the rounding of OpenSTA's single-precision delays.
``reports/model_compare.txt`` gives the lowest and highest margin of each
port group at each corner. On run r37's layout the comparison passed all
339,444 arcs, with margins from 0.00 to 1.8 ps. ``make test-views`` moves the hold arc of
``e_rx_data[7]`` 0.5 ps to the optimistic side and checks that the
comparison fails on that arc.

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

- The model comparison times the models against the same block figures
  that their arcs are built from, so it catches errors in writing, reading
  and early or late handling, and a missing arc, but it is not an
  independent characterization. The model is exact only with the
  constraints' drivers at the clock and input pins, and its tables are
  checked at their points and halfway between.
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
