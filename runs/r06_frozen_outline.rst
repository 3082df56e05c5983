Run r06: frozen outline, logic in the bank gaps
===============================================

Run r06 took commit 62bf159 (RTL of 1010fa8, outline of ``flow/outline.txt``)
through placement, the clock tree and a first global route, 4 threads. The
core is 5% wider and taller than in r05, so the replay and reorder columns
stand a little further apart, with the same 10 um gaps between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup WNS / TNS after placement (ps)
     - -23.8 / -87.6
     - -218.8 / -5,490
   * - Setup WNS / TNS after the tree and repair (ps)
     - +2.2 / 0
     - -280.5 / -8,744
   * - Hold WNS after the tree, slow / fast corner (ps)
     - +4.3 / -18.6
     - +4.4 / +2.8
   * - Memory clock arrival against its registers at SS (ps)
     - up to +141
     - +16 to +73
   * - Overflow / setup WNS at global route (ps)
     - 0 / -80.5
     - 10 / -250.6

The tree stage of commit 62bf159 did what it was meant to: hold at both
corners was met after the tree and the memories came within 73 ps of their
registers. Setup was lost before the tree. The worst paths ran from
``u_tx_stamp.s1_payload`` into ``u_tx_crc.s2_partial`` and were made of wire,
not of gates. The global placer had put parts of the CRC tree into the gaps
between bank columns, for example a NOR2 of the tree at (296, 5.7) in the
south replay gap, about 150 um from its stage registers.

The gaps had no blockage, and the larger core gave the placer more room
there. Commit b961c5a puts a soft placement blockage in each of the 12 gaps,
which the global placer respects and legalization and repair do not. Run r07
repeats this run with them.

The run's databases were lost with its machine before detailed routing, so
no layout picture is kept.
