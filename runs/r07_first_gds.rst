Run r07: first routed layout and whole sign-off run
====================================================

Run r07 took the frozen RTL (commit 1010fa8) and the frozen outline through
every stage to GDS, with the soft blockages of commit b961c5a in the bank
gaps, 4 threads and 8 for detailed routing. The scripts are those of the
commit that adds this record, except that ``flow/place.tcl`` had no port
buffers and ``flow/cts.tcl`` hung each memory's clock pin straight on its
leaf net (both changed by run r08).

.. image:: r07_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Other figures
   * - Placement
     - -29.6 / -248
     - ideal clocks
     - 34,453 um2 with macros, 53% of the core
   * - Clock tree and repair
     - 0.0 / 0
     - +4.6 / -3.3
     - 35,695 um2, 1,821 clock buffers
   * - Global route and repair
     - -12.1 / -251
     - not read / -27.8
     - overflow 0, 1,179,385 um of wire
   * - Detailed route
     - -19.2 / -168
     - -20.6 / -37.1
     - 0 violations, 1,013 hold endpoints, 31 minutes
   * - ECO and second route
     - -27.0 / -375
     - -0.6 / -19.9
     - 1,315 cells added, 0 violations, 38 minutes
   * - Sign-off on the final layout
     - -27.0 / -375
     - -7.8 / -19.9 (func), -80.4 / -54.7 (shift)
     - 83,910 instances and 132,043 fill cells

Placement met the figure of r05 again (-23.8 ps there), so the blockages
cured the spread of r06 (-218.8 ps). Detailed routing finished with no
violation in four passes. The slack after detailed routing is from the
flow's own extraction with the kit's RC rules.

Clock tree
----------

The tree stage's own measurement at SS, from placement parasitics
(``reports/6_cts_clock.txt``)::

    all registers                 8149  min  384.7 max  490.6 mean  460.5
    w_ port registers              529  min  436.4 max  478.6 mean  458.9
    e_ port registers              518  min  446.5 max  485.6 mean  475.8
    memory clock pins               18  min  486.1 max  583.8 mean  530.7

The port registers lie within 27 ps of their mean on the west and 30 ps on
the east. The memories arrived 22 to 118 ps after their own registers. Each
memory's clock pin hung on a leaf 42 to 127 um away, and the wire to the
25 fF pin both delayed the memory and slowed the leaf. Sign-off then found
22 register clock pins over the 60 ps clock slew limit at TT (worst 103 ps,
``u_rx_correct.g_cw[1].err_value[7]``, on the leaf of a reorder memory),
and 147 of the 296 hold endpoints at global route were memory inputs.

ECO
---

The first ECO script rerouted only the nets that the hold repair had
touched (2,285 nets). The detailed router reported 1,423,406 violations a
third of the way through its first pass and 2,299,724 at half way, so the run
was stopped. The ECO stage now repairs slew, setup and hold on the extracted
wires, legalizes only new and resized cells, and routes every net again on
fresh guides.

On the final layout, with the extracted wires, ``flow/clock_report.tcl``
(run after the run on ``final.odb`` and ``final.spef``) measured at SS::

    all registers                 8149  min  388.8 max  546.0 mean  468.1
    w_ port registers              529  min  439.4 max  488.2 mean  463.4
    e_ port registers              515  min  442.6 max  503.3 mean  487.4
    memory clock pins               18  min  485.9 max  577.6 mean  524.5

and at FF the memories came -8 to +65 ps from their registers. The routed
clock wires on M4 to M7 are faster than the tree stage's M5 estimate, so the
memories are 40 to 60 ps less late than the estimate said.

Sign-off
--------

The whole ``signoff run`` took 29 minutes and ended ``SIGNOFF FAIL``: 23
checks passed, four failed, ``sdc`` stayed open on its listed rows, and
six had nothing to judge. The own checks all passed on the final netlist,
the scan shift through all nine chains among them (294 s). The failures::

    FAIL  electrical   slew/func/SS: 25 pins over; worst _76098_/A 0.3463 ns (at most 0.32)
                       port_buffers: 139 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.026976 ns, u_tx_stamp.s1_data[206] to u_tx_crc.s2_partial[1]; 46 of 19332 endpoints
                       hold/func/SS: -0.007788 ns, w_tx_data[186] to u_tx_stamp.s1_data[186]/D; 24 endpoints
                       hold/func/TT: -0.012408 ns, crc_data[204] to u_tx_crc.s2_data[95]/SI; 8 endpoints
                       hold/func/FF: -0.019897 ns, crc_data[204] to u_tx_crc.s2_data[95]/SI; 109 endpoints
                       hold/shift/SS: -0.080356 ns, scan_in[2] to u_reorder.stage_data[128]/SI; 32 endpoints
                       hold/shift/TT: -0.062859 ns, same path; 16 endpoints
                       hold/shift/FF: -0.054747 ns, same path; 116 endpoints
    FAIL  clocks       slew/func/TT: 103.2 ps (at most 60), u_rx_correct.g_cw[1].err_value[7]/CLK; 33 of 8287 pins over
    FAIL  drc          rule/M7.W.2: 287 of 'Max. horizontal width of M7 : 640nm' at (181.12, 91.23) and 286 more

The worst setup path starts with three hold buffers (``hold28465``,
``hold23737``, ``hold28466``, 95 ps together) on the launching register's
output, which also feeds the next register's scan input. The ECO's hold
repair put them on the shared net while the new nets had no parasitics, and
the second route took the path from +0.1 ps on that estimate to -27 ps. The
hold misses left after the ECO are scan inputs and west inputs. Shift mode is
not repaired by the flow at all, which times ``func`` only, so the scan-in
ports keep up to 80 ps of hold to find.

The DRC markers lie on a 3.2 um by 5.4 um grid in the supply mesh. The grid
joins the M6 straps straight to the 1.6 um M9 straps, and each via stack
leaves an M7 landing as wide as the M9 strap, against the deck's 640 nm. The
fix is M7 straps of at most 0.544 um with M6-M7, M7-M8 and M8-M9 connections,
which changes the grid stage and so needs a full run. The deck ran on 146 of
the die's 726 windows, so the count is a sample.

Not checked
-----------

The ECO was not judged at global route before its detailed routing, and no
second ECO round was run.
