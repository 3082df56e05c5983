Run r08: port buffers, memory clock buffers and a stricter ECO
==============================================================

Run r08 repeated r07 with the answers to r07's sign-off failures: a BUFx2 on
every data port, a BUFx4 clock buffer beside each memory, and an ECO that
repairs hold with a 15 ps margin while keeping 20 ps of setup, with eight
BUFx2 on each scan input. The scripts are those of commit 26c6393 with the
supply grid of commit a215af3 (1.6 um M9 straps), 4 threads and 8 for
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Other figures
   * - Placement
     - -29.6 / -248
     - ideal clocks
     - 34,517 um2 with macros, 872 port buffers
   * - Clock tree and repair
     - -0.6 / -1
     - +4.6 / -3.4
     - 35,775 um2
   * - Global route and repair
     - -12.1 / -123
     - -14.9 / -31.7
     - overflow 0, 1,192,055 um of wire
   * - Detailed route
     - not read
     - not read
     - 0 violations, 46 minutes beside another run
   * - ECO and second route
     - -128.8 / -1,666
     - -0.4 / -9.5
     - 4,309 cells added, 0 violations
   * - Sign-off on the final layout
     - -128.8 / -1,653
     - -7.5 / -9.5 (both modes)
     - see below

Placement came out as in r07, since the port buffers go in after global
placement and the worst paths are inside the block.

The memory clock buffers did not make the memories earlier at the tree
stage. With placement parasitics they arrived 68 to 146 ps after their
registers at SS, against 22 to 118 ps in r07, because the BUFx4 adds its own
delay behind the same long wire. A trial that fed the buffers from the net
above the leaf was later still for the reorder memories (up to +146 ps),
whose nearest feed stood 128 to 217 um away.

On the final layout the memories came 61 to 143 ps after their registers at
SS (r07: -4 to +76). The buffer did take the memory pins off the leaves'
wires, and the clock slew at the registers passed sign-off, where r07 had 33
pins over 60 ps.

ECO
---

With a 15 ps hold margin the ECO found 3,043 hold endpoints on its own
extraction and repaired them to +3.5 ps, keeping 20 ps of setup on that
estimate, and added 72 scan-input delay buffers. After the second route the
hold misses fell from 109 endpoints at -19.9 ps (r07) to 42 at -9.5 ps, and
shift mode from -80.4 ps to -9.5 ps. Setup paid for it: hold buffers that
the resizer had judged with no wire on their new nets ended up driving long
wires, for example on the chip enable of a reorder memory::

    wire18660/Y (BUFx16f_ASAP7_75t_R)    17.9 fF   29.8   99.9  1300.5
    hold29284/Y (BUFx2_ASAP7_75t_R)      17.5 fF  142.4  115.8  1416.3
    hold29497/Y (BUFx2_ASAP7_75t_R)      15.3 fF  129.9  102.9  1519.1
    u_reorder.g_bank[1].g_column[0].u_ram.u_ram/ce_in                1538.4
    slack (VIOLATED)                                                 -128.8

The next ECO has to give the new nets parasitics before it judges setup, for
example by estimating them from placement while the rest keep the extracted
values, and it should put hold buffers at the load pin rather than on a net
that a setup path shares.

Sign-off
--------

The whole ``signoff run`` took 22 minutes and ended SIGNOFF FAIL, with 23 checks passing. Against r07, ``port_buffers``
and the clock slew now pass, the hold misses are below 10 ps, and setup is
worse. The own checks all passed on the final netlist (scan shift 333 s).

The failures, apart from the rows of the pending list that no longer
failed::

    FAIL  slack        setup/func/SS: -0.1288 ns, u_reorder.read_pending to u_reorder.g_bank[1].g_column[0].u_ram.u_ram/ce_in; 61 of 19332 endpoints
                       output_setup/func/SS: -0.020985 ns, e_tx_data[15] register to its port; 1 of 555 endpoints
                       hold/func/SS: -0.007542 ns, w_tx_data[77] to u_tx_stamp.s1_data[77]/D; 6 endpoints
                       hold/func/FF: -0.009508 ns, u_reorder.stage_data[143] to wd_in[15] of a reorder memory; 42 endpoints
                       hold/shift/SS and hold/shift/FF: the same paths and counts
    FAIL  electrical   slew/func/SS: 34 pins over; worst _54287_/B1 0.3695 ns (at most 0.32)
    OPEN  drc          rule/M7.W.2: 294 of 'Max. horizontal width of M7 : 640nm', in 146 of 726 windows

With ``signoff/pending`` rewritten for r08, the slack, electrical and clocks
checks were run again on the same layout (``--only``): slack and electrical
came out open on their listed rows and clocks passed.

Run r09
-------

Run r09 took commit 26c6393, whose supply grid has 0.6 um M9 straps, through
detailed routing (0 violations). Its final stage was run on the routed
database without the ECO, only to judge the grid, so its timing is not a
result. Sign-off's deck found no M7.W.2 marker in the same 146 windows where
r08 had 294, and the static drop rose from 0.71% to 0.75% on VDD and from
0.73% to 0.92% on VSS, well inside 2.5%. The pending row for M7.W.2 was
removed.

Not checked
-----------

The ECO of r08 was not judged before its second route, and r09 had no ECO
and no whole sign-off run.
