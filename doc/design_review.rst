Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and later by a second reading of the plan against
the requirements. Each finding below gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. Bench runs
are named by their ``+test=`` argument, and protocol model checks by their
names in the protocol model guide. R12 to R16 come from the second reading,
in which nothing was run. R17 and R18 were found by the link protocol model
after the initialization exchange was added, and reviewed the same way. F1
to F5 come from reading the reports of runs r07 and r08 during closure, F6
from comparing the flow's timing with sign-off's on run r11, F7 to F10
from reading release 1.0 (run r13) and the runs after it, F11 and F12
from runs r19 to r21, and F13 from run r26. J1 to J5 come from a reading
of a plan for release 1.4 (spare cells, clock input buffers, the timing
model and the margin before routing) against the requirements, the limits,
the sign-off command's documentation and the flow's scripts. Of that plan,
release 1.4 as built holds the timing model and a new layout of the mended
RTL, and no spare cells or clock input buffers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - blocking
     - The delay macro was chosen by beat index. Flit A in cycles 0 to 7, one idle cycle, flit B from cycle 9: with a delay of 11, macro 0 must read A0, A2 and A4 while writing B2, B4 and B6, and the macros are single-port.
     - The macro is chosen by a free-running cycle-parity bit and the address follows the cycle count. The delay is odd. Valid and start of flit travel in flops beside it.
     - ``gaps`` (random one- and three-cycle gaps, checked beat for beat); assertion in ``rx_delay``.
   * - R2
     - blocking
     - The link header is in beat 7 and was decoded after correction, later than beat 0 reaches ``w_rx``. An ACK flit, or the flit after a lost one, was cut through to the host.
     - The header is decoded from the raw beat 7 at the input and patched with the located errors before beat 0 leaves the delay.
     - ``errors`` (corrected header symbol, latency within 18); every run checks that only data flits reach ``w_rx``; ``loss``.
   * - R3
     - blocking
     - The merge ranked retries first but had nowhere to hold a new flit already in the pipeline, so a retry collided with it and the lost flit was NAKed again.
     - A retry takes a slot freed at ``w_tx`` and the replay read is timed to fill it. The retry bound applies to an empty transmit pipeline.
     - ``naks`` (NAKs at every beat offset under saturated traffic); ``workload`` (``retry_latency_cycles``); assertion in ``tx_merge``.
   * - R4
     - serious
     - The CRC verdict on flit ``s`` comes after ``s+1`` has been steered to cut-through. If ``s`` fails, ``s+1`` reaches the host ahead of the retried ``s`` and was never stored.
     - Every data flit is also written to its reorder slot. A flit that follows a CRC failure ends with ``w_rx_bad`` and drains after the retry.
     - ``errors`` (``s`` uncorrectable, ``s+1`` clean).
   * - R5
     - blocking
     - A flit with two bad symbols whose sequence field reads that of a stored, valid slot was written over it, and the drain delivered the wrong payload as good. A failed resend of a stored flit did the same.
     - A slot is written only while it is neither valid nor being filled. Otherwise the flit is dropped.
     - ``errors`` (aliasing header, failed resend); ``pipeline_receive``.
   * - R6
     - blocking
     - A core reset at one end restarted its sequences at 0 while the far end still expected an old sequence, and go-back-N asked for flits that were never held.
     - Link initialization flits carry the next sequence and the reorder depth. A block out of reset holds ``w_tx_ready`` and ``w_link_up`` low and drops data until the exchange completes.
     - ``reset`` (core reset alone in mid-traffic, recovery in order); ``link`` (one core reset of either end at any time).
   * - R7
     - serious
     - Slot indexing by sequence modulo depth aliases at the 10-bit wrap for depths that do not divide 1024. Depth 64 caps throughput at about 238 Gb/s over 50 m.
     - Slots are indexed by sequence modulo 128, which divides 1024. The depth stays between 90 and 128. The workload models the 50 m round trip.
     - ``workload`` (``tx_gbps``, ``rx_gbps``); ``wrap`` (sequence wrap with a gap open).
   * - R8
     - serious
     - With a toggle handshake between ``ring_clk`` and ``core_clk``, a core reset alone lost a ring write, and a ring reset alone made the core perform a request that nobody sent.
     - A four-phase handshake idles at zero. Each reset is synchronized into the other domain to clear its half. The ring node answers ``NOT_READY`` during core reset.
     - ``ring`` and ``reset`` (resets at each cycle of a ring access, at minimum length).
   * - R9
     - serious
     - Registers behind a clock gate that never opened during reset kept stale values, and beats accepted between the reset pin and the internal reset were lost mid-flit.
     - Each unit's reset is ORed into every clock-gate enable of registers with a reset value. The specification gives the port stop delay and the fate of a flit in progress.
     - ``reset`` (reset in mid-flit, first access in the cycle after reset); four-state simulation after reset.
   * - R10
     - minor
     - One control flit in eleven slots leaves exactly 256.0 Gb/s, and rounding fails the goal.
     - Control flits are budgeted at one in sixteen slots or fewer.
     - ``workload`` (``tx_gbps``, ``rx_gbps``).
   * - R11
     - serious
     - The cell ceiling of 100,000 would let a netlist three times the planned size pass.
     - No change to the ceiling, which guards against a runaway netlist. The size is held by the sizing rule and the count at first synthesis.
     - Cell count at each run in the run table.
   * - R12
     - serious
     - Flit N-1 drains while N leaves the delay, so N is only stored. The drain ends before N's verdict, and N+1 is cut through because no slot is valid yet. The host gets N+1 before N.
     - A flit is cut through only if its predecessor has been delivered or is itself being cut through, and no slot is valid or being filled.
     - ``drain``; ``pipeline_receive``, and ``pipeline_no_predecessor`` with the rule switched off.
   * - R13
     - serious
     - Retries always beat control flits at the merge. After a fiber dropout both ends replay everything, the replay timer expires again before the replay ends, and no ACK is ever sent.
     - A control flit that has waited behind one retried flit goes before the next.
     - ``dropout``; ``link_both_ways``, and ``link_no_control_slot`` with the rule switched off.
   * - R14
     - blocking
     - With one initialization flit type, repeats of a request that arrive after the exchange empty a replay buffer that already holds new data, and an answer that is itself a request is answered forever.
     - Request, answer and confirmation flits. Only a request empties buffers. The answering end sends no data until confirmed.
     - ``init`` (lost answer, lost confirmation, late requests); ``link``, and ``link_single_init`` with one initialization flit type.
   * - R15
     - serious
     - A gap inside a flit at ``e_rx`` lets beats leave the delay before their correction and header class are known.
     - A flit's eight beats are consecutive at ``w_tx``, ``e_tx`` and ``e_rx``. The receiver discards a flit whose beats are not consecutive.
     - ``gaps`` (a flit cut short at ``e_rx``).
   * - R16
     - serious
     - The fate of the host's unspent credits at re-initialization was open, so the host could overrun the reorder depth or lose credits at each re-initialization.
     - Credits are void when ``w_link_up`` falls, and the full depth is granted afresh after it rises.
     - ``init`` and ``reset`` (credit accounting across re-initialization).
   * - R17
     - serious
     - Both ends reset and the first request of one end is lost. The other end takes the answer, confirms, comes up and sends data. The late request then empties its replay buffer, and that data is lost.
     - An answer has ``goback`` set while its sender is still requesting. The end that takes such an answer also answers, and stays down until a request arrives and is confirmed.
     - ``init`` (far-end requests lost at power-on until the block confirms, block requests lost after both ends reset together, no flit lost either way); ``link``, and ``link_no_answer_flag`` with the rule switched off.
   * - R18
     - serious
     - A core reset while an answer to the earlier request is still on the fiber. The stale answer completes the new exchange, the far end never re-bases, and flit 0 is taken as a duplicate and acknowledged though never delivered.
     - A request carries an 8-bit initialization epoch that advances at every core reset, the answer echoes it, and a requesting end ignores an answer with another epoch.
     - ``init`` (a stale answer after a block reset, epoch step checked); ``link``, and ``link_no_init_tag`` with the rule switched off.
   * - F1
     - serious
     - Each memory hung on the nearest free leaf of the register tree through a BUFx4. The reorder memories stood up to 217 um from a suitable leaf, and on the final layout of run r08 the memories arrived 61 to 143 ps after their registers at SS, which cost hold at the memory inputs at FF.
     - A clock branch for each bank, from a tap beside the clock pin through repeaters into the bank's pin gap, and a driver at each memory's clock pin. Each memory driver is first balanced on the mean of SS and FF against its memory's registers, then skewed for setup at the clock tree and again in the routed ECO: a memory whose write or read paths keep less than 50 ps moves toward the other side by delay buffers ahead of its driver. The intended arrival is therefore set per memory by its paths, not a fixed offset, and the 15 ps tolerance of the finding is not the measure.
     - Runs r10 (branches balanced on the registers), r12 (per-memory drivers and the skew, judged at the tree and global route stages) and r13 (sign-off: the five worst setup endpoints that its report lists are registers, and its one hold miss at SS is a reorder memory's enable, which the skew clocks later): the clock report of every stage, each memory against its registers at SS and FF, and the ECO's slack into and out of each memory.
   * - F2
     - serious
     - The routed ECO repaired on extracted wires and then routed every net again on fresh global routes, so the timing after it was not the timing it had repaired. In run r08 setup went from -12.1 ps at global route to -128.8 ps after the ECO, through hold buffers judged with no wire on their nets.
     - The ECO works in rounds that route the changed nets globally on the kept guides, route every net again in detail and extract again before the next judgement, and the round with the best worst slack is kept. Detailed routing of only the changed nets stopped at over two million violations with more than 3,000 changed nets (r08's trial, run r23) and routed clean with 80 (a trial on r20's database), so from commit 8594765 only a round that changed at most 300 nets routes those alone, and falls back to routing every net on a violation or an error. Hold is fixed by delay buffers at the endpoint's own pin.
     - Run r10: the ECO's timing after each round against the extracted timing before it, and the sign-off run on its final layout. Run r29 (clean checkout of 5f295d8): rounds 3 and 4 routed their 147 and 12 changed nets alone with no violation left, and sign-off of the kept round passed.
   * - F3
     - serious
     - Hold was repaired after the clock tree and then not again until the routed ECO, which found 3,043 endpoints within its 15 ps margin in run r08.
     - Hold is repaired again at global route on the routed estimate at both corners, keeping 10 ps of setup.
     - Run r10: hold endpoints found by the ECO's first round, and the global route stage's hold slack at SS and FF.
   * - F4
     - serious
     - Shift mode was not timed by the flow. A fixed chain of eight BUFx2 on each scan input covered the shift hold misses that sign-off found (-80.4 ps in run r07).
     - The flow times ``constraints/flow.sdc``, ``func`` with the chain inputs free, so every hold repair also covers ``scan_in`` into the first register of each chain. The fixed chains are gone.
     - Run r10: sign-off's hold in ``shift`` at SS, TT and FF.
   * - F5
     - serious
     - The port registers sat wherever the placer put their unit. ``e_tx_data[15]`` missed its output budget by 21 ps in run r08, and west inputs missed hold at SS into ``u_tx_stamp.s1_data``.
     - None kept. Holding the port registers in an 8 um strip at their edge through global placement gave 1,255 global-route overflows in the strips and 17% more wire, and stretched the paths behind the registers to -171 ps (run r10a). The port paths are repaired by the flow at every stage, hold at both corners included.
     - Runs r10a (the strip) and r10 (without it): sign-off's port budgets and the port-register spread on the final layout of r10.

   * - F6
     - serious
     - The flow read its constraints before any parasitics, with the slow and fast corners together, so ``at_mean_arrival`` chose one reference register on wire-less latencies for both corners. Sign-off chooses, at each corner, the register nearest the mean on the extracted wires. On run r11's final layout the flow's register ran 12.2 ps later than sign-off's at FF: the flow read +0.6 ps of hold at ``e_rx_data[187]`` where sign-off read -11.5 ps, and +9.6 ps at the output ``e_tx_data[48]`` where sign-off read -2.2 ps.
     - ``constraints/flow.sdc`` moves each port budget by the difference between the flow's reference register and sign-off's at each loaded corner, toward the harder check, and the global route, ECO and final stages read it after their parasitics.
     - Run r11's final layout read again (-11.7, -5.7 and -2.2 ps against sign-off's -11.5, -5.7 and -2.2 ps) and run r13, whose flow figures for setup, hold and slew equal sign-off's.
   * - F7
     - serious
     - The tree stage only delayed clock gates whose registers were early, by one BUFx2 for each 35 ps. A gate that the tree builder clocked late stayed late, and a delay buffer could overshoot: in run r13 three port registers behind ``u_reorder.u_stage_gate`` read 54.2 ps after the mean at SS, against sign-off's 45.5 ps; on the first tree of commit 0964183 two buffers left the 256 registers behind ``u_rx_syndrome.u_in_gate`` 52.3 ps late.
     - A gate whose registers are more than 20 ps late moves its clock pin one level up the tree. Gates move one buffer or one level a round, in one direction only, and a delay buffer that leaves its gate further from the ungated registers is taken out again.
     - The tree stage's gate report in run r19 and the trials in ``runs/r17_balance_eco.rst``; sign-off's port-register skew on run r19.
   * - F8
     - serious
     - ``repair_design`` judges a net on its own estimate of the wires. Nets whose far loads read over 320 ps on the extracted wires were left as they were: ``net26334``, a BUFx16f's 67 loads over 50 by 28 um, through two ECO rounds (runs r15 and r16), and hold buffers put at the end of long wires (runs r13 and r18).
     - The ECO splits every net with a load over 288 ps on the extracted wires at a buffer at the centre of its far loads, and a hold buffer for an endpoint more than 80 um from its driver or over 288 ps starts halfway along the wire.
     - Runs r17 to r19 (the split) and run r20, a fourth ECO round on r19 with the halfway hold buffers, in the working tree and not from a clean checkout.
   * - F9
     - minor
     - Placement did not repeat: runs r13 and r14 placed one netlist with the same scripts and differed in one cell's orientation, from ``optimize_mirroring``, and every later stage differed from there.
     - No mirroring at placement and clock tree (0.8% of wire length).
     - Two clean checkouts of commit 0964183 placed side by side wrote byte-identical databases, and two tree stages of commit 0b32425 on that placement did too (``runs/r17_balance_eco.rst``).
   * - F10
     - serious
     - The routed ECO's setup repair buffered and cloned with no wire on the nets that it made (EST-0027). With a +10 ps target on run r13's routed database (run r17) the first round read -58.0 ps once routed, through a clone that took 92 ps.
     - The ECO's setup repair only swaps thresholds, sizes cells and swaps pins.
     - Run r18: the same database's first round read -10.6 ps against r13's -20.9 ps.
   * - F11
     - serious
     - Each ECO round routes every net again in detail, which moves long-wire paths by tens of ps, and the flow took the last round whatever it read. Run r19's third round read -36.9 ps against the second's -14.4 ps, and run r21's rounds read -26.8, -18.3, -29.6 and -8.3 ps.
     - The ECO saves every round with its routing and antenna reports and keeps the one with the best worst slack over setup and hold, for up to four rounds.
     - Run r21 (clean checkout): the stage's summary ranks the four rounds and kept the fourth.
   * - F12
     - serious
     - A failing path into a port register can gain only from its launch, since the port register keeps its clock. In every ECO round of run r21 the worst path ran from ``u_replay.rd_bank``, clocked 33 ps after ``e_tx_data[237]``.
     - Each ECO round pulls the launch register of a failing path one tree level in where the paths into it keep 70 ps, never a port register.
     - Trial eco24 (one round on r21's second-round database) and run r24, its sign-off (SIGNOFF PASS with no pending row, setup +2.0 ps); run r29, a clean checkout of 5f295d8, whose first round pulled ``u_replay.rd_bank`` in and whose sign-off passed.
   * - F13
     - serious
     - The ECO moved clocks for setup without looking at the hold that each move costs. In run r26 the first round pulled ``u_reorder.out_buf`` in by 40.2 ps (33.0 ps of hold out of it) and the second moved a reorder bank's memory clock two delay steps later; the hold from ``u_reorder.out_buf`` into that memory then read -30.2 ps at SS, with no setup slack for the four delay buffers that it needed, and the later rounds, which met setup, kept it.
     - A launch register is pulled in, and a memory's clock moved in the ECO, only where every pin whose hold the move costs stays repairable: it keeps the 10 ps hold margin after the move, or has the setup slack, the move's gain included, for the delay buffers that the round's hold repair would put at it.
     - Trial t28 (38fcfd3's ECO on run r26's routed database): ``u_reorder.out_buf`` and ``rx_rebase`` kept, hold at +2.0 ps or better at SS and FF after rounds 2 to 4, and sign-off of its kept fourth round: SIGNOFF PASS with no pending row (setup +5.5 ps, hold +8.6 ps). Run r29, a clean checkout of 5f295d8, repeated those rounds exactly and passed sign-off (setup +5.5 ps, hold +8.6 ps).
   * - J1
     - blocking
     - Spare flops with a reset (``DFFASR*``) have no scan twin, so ``scripts/stitch_scan.py`` stops. A spare flop left off the chains fails the scan-shift check and ``scripts/check_placed.py``, one with its clock tied is an unclocked register for sign-off, and a ``dont_touch`` flop stops the clock tree with ODB-0370.
     - Release 1.4 places no spare cells, so no spare flop reaches the scan scripts or the tree.
     - Not applicable to this release. The scan-shift own check and sign-off's ``constrained`` check run on run r30's layout.
   * - J2
     - serious
     - OpenSTA's model writer sets the derates aside, times only the late path and takes the clock pin's driver into no arc, so a model compared under its own conditions passes while the top sees it optimistic. An input check arc is one number, so the integrator cannot put the derates back.
     - The figures of both models of each corner (late and early) come from the block's own timing under the sign-off constraints, with derates, uncertainty and the constraints' drivers and loads. The comparison times both models in a wrapper under the same drivers and loads and fails on any optimistic arc.
     - ``make views`` on run r30's layout (model comparison, 339,444 arcs, none optimistic); ``make test-views`` on those views (the comparison fails on a model with one hold arc made 0.5 ps optimistic).
   * - J3
     - serious
     - Splitting the change since global route of the 200 worst routed endpoints into clock, wire and cell delay cannot find a cause, because endpoints picked by routed slack are those whose estimate erred optimistically.
     - ``make correlate`` times one routed netlist at every endpoint with the global route's estimate, with the routed extraction and with the extracted clock nets alone in the estimate, and compares the global route's segments with the routed wires layer by layer.
     - Runs r30 and r31 (``runs/r30_correlation.rst``, ``runs/r31_correlation.rst``): no offset over every endpoint (setup mean -0.3 and -0.1 ps, SD 14.4 and 14.0 ps), the estimate's clock about 30 ps later at SS, and the worst routed endpoints optimistic in the estimate by selection.
   * - J4
     - serious
     - Port budgets moved without redefining timer commands cannot be written, because the sign-off command's SDC helper renames those commands and latencies move within a stage.
     - Dropped. ``constraints/flow.sdc`` stays as it is, and its figures match sign-off's, as run r13 showed.
     - None.
   * - J5
     - serious
     - ``make signoff`` runs the ``record`` check against ``runs/signoff.csv``, which holds the previous release's figures, so a clean release run whose cell area or power moved by more than 2% fails on the record alone.
     - None before run r30, which was started against release 1.3's recorded figures because no working-tree layout of the mended RTL existed to record first. Its figures were recorded with ``signoff run --record`` afterwards, so the next clean run compares with them.
     - Run r30's ``record`` check failed on the wire length alone (1,065,246 um against 1,119,950, 4.9%).
