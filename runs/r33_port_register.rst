Runs r31 to r33: the early port register
========================================

Run r30 missed the port-register spread on one register,
``u_tx_stamp.s1_data[128]``, clocked 64.3 ps before the port registers' mean
at SS. Its clock pin hung on ``clknet_5_23__leaf_core_clk_regs``, the net of
the fifth-level buffer ``clkbuf_5_23__f_core_clk_regs``, beside that
buffer's seven leaf buffers. Every other register sits behind a leaf
buffer, so this one was a leaf buffer's delay early. The tree builder put it
there, and it stayed there from the tree to the final layout::

    stage        s1_data[127] (leaf 100)   s1_data[128] (branch net)
    tree, SS     505.4 ps                  447.9 ps
    final, SS    468.8 ps                  414.9 ps

It was the only register on a branch net in run r30's tree. The tree stage
now moves each such register to the nearest leaf buffer below its branch
net (commit 4ba890a). On run r30's tree database the move put
``s1_data[128]`` on ``clknet_leaf_100_core_clk_regs`` at 501.3 ps, beside
``s1_data[127]`` at 505.4 ps.

Run r31: a clean checkout with the move
---------------------------------------

Run r31 is ``make signoff`` in a clean checkout of b698a6c, the move and
the shared routing procedures. Synthesis and placement repeated run r30's
exactly. The tree stage moved the one register, and the ``w_`` port registers'
earliest arrival rose from 417.2 to 446.7 ps at the tree and from 420.7 to
460.0 ps at global route (mean 484.4 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Note
   * - Synthesis to scan
     - 238
     -
     - 54,389 cells, as run r30
   * - Placement
     - 515
     - -2.7
     -
   * - Tree
     - 834
     - 0.0
     - 1 register moved from a branch net
   * - Global route
     - 750
     - -1.8
     - no overflow, hold -17.4 ps at FF
   * - Detailed route
     - 1,940
     - -69.3 (extracted)
     - no violation

The ECO's first round then stopped the router on its guides::

    [ERROR DRT-0218] Guide is not connected to design for net _06245_

This is the scan net that stopped run r30's second round. A copy of the
round's database, saved after its incremental global route, showed why.
The round had put a hold buffer at the scan input of
``u_reorder.buf_row1[89]``, and its input pin (x 20.484 to 20.539 um)
crosses the GCell edge at 20.520 um. The net kept its old guides, whose M1
box ends at that edge, so the pin's access point lay outside them. Touching
the net in a new incremental global route gave the same guides. The
fallback, a global route of every net from the start, routed, but hold
fell to -33.4 ps at SS and -56.8 ps at FF (setup -57.0 ps). In the second
round, the incremental global route's end crashed in the router's pin
access update::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    ...
    14# grt::GlobalRouter::endIncremental(bool)

Commit e7534a5 gives every pin of a changed net guides on its layer and
the one above in each GCell that the pin reaches. On the saved copy that
added 6,748 guides for 2,651 nets, and the router passed its guide check
and routed. The ECO of run r31 was started again from its routed database
with that commit (``make -o route signoff``). Its first round added 7,000
guides and routed past the guide check without the error, but the session
was killed by the kernel for memory 16 minutes into that route, while three
other sessions ran on the machine. It was not started again in this run.
Whether the fresh global route or the router's state after the stopped
route caused the crash was not found.

Run r32: the move on run r30's ECO database
-------------------------------------------

To reach a layout with the move in the time left, the load-move stage
gained it too (commit 70bf527), for a tree built before the tree stage
made it. Run r32 is a clone of that commit with run r30's stage databases
through the ECO copied into its ``build/``, run as ``make -o eco signoff``.
The stage moved ``_76213_/B`` as in run r30 and the clock pin of
``s1_data[128]``, and routed every net again without a violation.

Sign-off ended SIGNOFF FAIL with 26 checks passing. The port-register
spread passed (41.0 ps against 45.45 ps), clock slew fell from 42.6 to
27.9 ps, and the pending row no longer matched anything. Hold at FF failed
on one path in both modes::

    hold/func/FF   -0.006698 ns, u_tx_crc.crc_state[18]$_DFF_P_/QN to u_tx_stamp.s1_data[128]$_DFF_P_/SI
    hold/shift/FF  -0.006698 ns, the same path

The later clock took 28 ps of hold from the scan input, whose margin the
ECO had judged on the early clock.

Run r33: the move with hold buffers
-----------------------------------

The load-move stage now gives each input of a moved register delay buffers
at its pin when its hold slack less the clock's shift at the fast corner
falls under the ECO's 10 ps margin (commit bc8a8c5). For ``s1_data[128]/SI``
it read +22.0 ps less a 28.0 ps shift and planned two buffers. Run r33 is
run r32's procedure on that commit. The stage routed every net again
without a violation (25,266 violations after the first pass, none after
the sixth), and the flow read no setup or hold miss at either corner.

Its first sign-off run passed slack in all 36 items (hold included) and
failed ``electrical`` on one pin::

    slew/func/FF   1 pins over; worst _89741_/A2 0.3214 ns (at most 0.32)

The pin is one of 38 loads of ``net11240``, driven by the LVT BUFx10
``place11249`` across about 35 x 30 um. The ECO's last repair of slew came
before the load-move stage routed every net again. That sign-off run was
stopped once the failure was known, with ``clocks``, ``routing``, ``drc``
and the constraint checks not yet reported. The final stage now swaps the
driver of each pin over the slew limit on the extracted wires to the SLVT
flavour of the same cell, whose footprint and pins are the same, so the
routing stands (commit eadabcb). That first version extracted the wires in
the final stage before saving, which dropped the router's patch shapes
(``final.def`` 55 MB against 103 MB), so it was stopped before sign-off.
It now reads the load-move stage's extraction of the same wires (commit
e2c3afd). Run r33 went on from its load-move stage with that commit
(``make -o eco signoff`` again). The final stage swapped ``place11249``
from ``BUFx10_ASAP7_75t_L`` to ``BUFx10_ASAP7_75t_SL`` and took 553 s.

Sign-off passed::

    SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r30
     - Run r32
     - Run r33
   * - Port-register spread, SS / TT (ps)
     - 64.3 / 45.53
     - 41.0 (SS)
     - 40.1 / 41.7
   * - Clock slew at TT (ps)
     - 42.6
     - 27.9
     - 28.0
   * - Setup, SS (ps)
     - +8.5
     - +8.8
     - +7.7
   * - Hold, FF (ps)
     - +1.8
     - -6.7
     - +0.4
   * - Data slew, FF (ps)
     - passes
     - passes
     - 319.8
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

The worst hold path at FF is ``chk_data[86]`` to ``w_rx_data[86]``, which
read +1.8 ps in run r30's region of the layout before the last full
reroute, and the worst slew is still ``_89741_/A2`` at 319.8 ps behind the
SLVT driver. Both pass with less than 1 ps.

Not checked
-----------

Run r33 is not a clean run of one commit: its stages through the ECO are
run r30's. No clean run of the current flow reached the ECO's end, so the
guides at pins, the load-move stage's clock moves and the final slew swap
have run on one layout each. The delay buffers at the moved register were
counted from the slack before the move, not timed before routing.
