Run r29: a clean checkout signed off
====================================

Trial t28 showed that commit 38fcfd3's ECO, run on run r26's routed
database, ends in a layout that passes sign-off. Run r29 checks the same
flow the way the project's bar asks for it: one ``make signoff`` from a
clean checkout of commit 5f295d8 (38fcfd3's flow, with e4f4ed1's shared
procedure for the memories' data pins and documents), in a new folder with
an empty ``build/``. It ran at 4 threads, 8 for detailed routing, with
``make views`` of trial t28's layout and short OpenSTA sessions beside it.

Stage times, seconds:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placement
     - Tree
     - Global route
     - Detailed route
     - ECO, four rounds
     - Fill and GDS
     - Whole run
   * - 120
     - 889
     - 911
     - 1,836
     - 2,623
     - 7,546
     - 265
     - 15,838

Repeatability
-------------

Each stage's database through detailed routing is byte-identical to run
r26's (same MD5 for ``4_scan.odb``, ``5_place.odb``, ``6_cts.odb``,
``7_grt.odb`` and ``8_route.odb``). Run r26 ran commit eb24dd5, whose
memory-clock script lacks the hold check that only the ECO turns on and
lists the memories' data pins in its own loop rather than a shared
procedure. From the routed database on, the ECO read exactly what trial
t28's did: the log lines of every round, and the summary, are the same.

.. list-table::
   :header-rows: 1

   * - Round
     - Launches pulled in
     - Endpoint delays
     - Changed nets
     - Setup WNS (ps)
     - Hold WNS, SS / FF (ps)
   * - 1
     - 1 (``u_replay.rd_bank``; ``u_reorder.out_buf`` kept)
     - 1,119
     - 3,129 (every net routed again)
     - -24.2
     - -6.2 / -8.2
   * - 2
     - 0
     - 149
     - 557 (every net routed again)
     - -3.7
     - +2.0 / +7.8
   * - 3
     - 0
     - 41
     - 147 (routed alone)
     - -2.0
     - +4.2 / +8.2
   * - 4 (kept)
     - 0
     - 3
     - 12 (routed alone)
     - +5.5
     - +10.2 / +8.6

The stage kept round 4 with no routing violation left.

Sign-off
--------

The ``signoff run`` of ``make signoff`` ended::

    PASS  electrical   13 of 13 items passed, 396 s
    PASS  slack        36 of 36 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1021 s
            note: the deck ran on 146 of the die's 726 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 1077 s
    PASS  sdc          23 of 23 items passed, 1079 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS forth_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its worst setup path runs from ``rx_expected[2]`` to ``rx_nak_seq[9]``
(+5.5 ps at SS), and its worst hold paths are ``u_reorder.stage_data[147]``
into a reorder memory's ``wd_in[19]`` at SS (+10.2 ps) and
``u_rx_locate.log_header[33]`` to ``loc_header[33]`` at FF (+8.6 ps), the
same in both modes. The ``record`` check compared with release 1.2's
figures in ``runs/signoff.csv``. The own checks passed 6 of 6 (scan shift
through all 9 chains in 324 s), and ``make signoff`` exited 0 after
15,838 s (4 hours 24 minutes). The sign-off figures equal trial t28's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r26 (eb24dd5)
     - Run r29 (5f295d8)
   * - Verdict
     - SIGNOFF FAIL (slack, record)
     - SIGNOFF PASS
   * - Setup, func, SS (ps)
     - -16.2, 15 endpoints
     - +5.5
   * - Hold, func and shift, SS / TT / FF (ps)
     - -4.2 / pass / -10.9
     - +10.2 / +13.1 / +8.6
   * - Port-register spread, SS (ps)
     - 39.7
     - 39.4
   * - Clock slew, TT (ps)
     - 46.7
     - 46.8
   * - IR drop
     - 1.03%
     - 1.04%
   * - Power (mW)
     - 153.2
     - 153.2
   * - Placed instances
     - 71,884
     - 72,120
   * - Own checks
     - 6 of 6
     - 6 of 6

After the run, ``signoff run --record`` on the same layout wrote r29's
figures to ``runs/signoff.csv`` (SIGNOFF PASS, 27 passed, ``record`` N/A
while it writes), and ``signoff run --release`` with them recorded ended
SIGNOFF PASS with 28 passed. ``make views`` took 1,408 s, and its reports
and its progress lines, times aside, equal those of trial t28's views.

.. image:: r29_final.png

The final layout of run r29 (macros dark, flops blue, logic grey, buffers
green).

What was not checked
--------------------

- The ``lock`` check has no lock folder in a clone and reads N/A there. It
  was run on its own in the project's folder at 5f295d8: PASS, 2 of 2 items.
- DRC ran on the windows that the command samples, and the memories'
  timing and power rest on their typical-only views, so those figures are
  estimates.
- The cause of the 10,593 unconstrained endpoints that OpenSTA reports with
  the shift constraints (integration notes, Open items) was read on trial
  t28's final database, whose MD5 equals r29's.
- One clean checkout has passed. The stage databases repeat at a fixed
  thread count on this machine, and nothing here shows how the flow fares
  at another thread count or on other hardware.
