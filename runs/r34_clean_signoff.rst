Run r34: a clean checkout of the release 1.4 flow
=================================================

Run r34 is one ``make signoff`` from a clean checkout of f1d2dc3 (the flow
of e2c3afd) in a new folder with an empty ``build/``, at 4 threads and 8 for
detailed routing. It ends SIGNOFF FAIL with 25 checks passing. Release 1.4
stays run r33's layout.

What it showed
--------------

The stages through global route repeat run r31 (CTS moved the branch
register, global route -1.8 ps). Detailed routing took 1,883 s with no
violation. The ECO's four rounds ran without DRT-0218 and without a crash:
each round's incremental global route ended, and the guides at pins (7,000
in round 1, 1,238 in round 2) passed the router's guide check.

.. list-table::
   :header-rows: 1

   * - Round
     - Changed nets
     - Worst slack, setup and hold (ps)
     - Slew violators
   * - 1 (kept)
     - 2,762 (every net routed again)
     - -8.6
     - 24
   * - 2
     - 499 (every net routed again)
     - -17.3
     - 10
   * - 3
     - 170 (routed alone)
     - -21.3
     - 12
   * - 4
     - 66 (routed alone)
     - -16.4
     - 12

The ECO took 7,739 s. The load-move stage moved ``_76213_/B`` (90.4 um of
detour saved) and left setup at 0.0 ps and hold at -0.2 ps.

Sign-off
--------

::

  fail slew/func/FF: 15 pins over; worst place13299/A 0.3525 ns (at most 0.32)
  fail hold/func/FF: -0.000161 ns, u_tx_ecc.s4_weighted[7]$_DFF_P_/QN to u_tx_ecc.acc_plain[8]$_DFF_P_/SI
  fail rules/Corner_Spacing/M2: 1 ... net18553 at 137.367 134.397 um
  SIGNOFF FAIL forth_fec (not signed off): 25 passed; failed: routing, slack, electrical

The own checks passed 6 of 6, and the record check passed.

Causes, as read from the reports
--------------------------------

- Slew. The 15 pins lie on one 56-load net, ``net25002`` (driver
  ``wire25015``). Round 1's changes left it at 395 ps, round 2 split it,
  but the ECO ranks its rounds by setup and hold alone and kept round 1.
  The final stage's swap to SLVT took the worst pin from 355.0 to 352.5 ps
  only, since the wire's resistance sets the slew there.
- Hold. One scan input misses by 0.16 ps at FF. Round 1 ended at -0.5 ps
  on the same pin, and the load-move stage does not repair hold.
- Routing. One M2 corner spacing marker on ``net18553`` beside
  ``load_slew18565`` and two round-1 hold buffers. The router's own report
  of the load-move stage counted no violation.

Not done
--------

No fix was tried. The next run should rank ECO rounds by slew violators as
well as slack, and let the load-move stage split slow nets and repair hold
before its routing. The routing marker was not diagnosed.
