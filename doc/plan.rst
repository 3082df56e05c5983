Forth-FEC design plan
=====================

Forth-FEC is one flat level, ``forth_fec``, with about 50,000 instances and 18
SRAM macros in ASAP7, clocked at 1.1 GHz. It stamps, protects and replays
flits going east to the fiber, and corrects, checks and reorders flits coming
west to the host. What the ports and registers do is given in the interface
specification. This page is the plan behind it: units,
pipelines, memories, clocks, resets and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``tx_stamp``
     - West input register, slot arbitration at flit boundaries, ``w_tx_ready``, sequence stamp and link header of data flits, build of control and initialization flits.
   * - ``tx_crc``
     - CRC-64 per beat in two stages (data tree, then state update). The CRC goes into beat 7.
   * - ``tx_ecc``
     - Parity accumulation per beat for the three codewords, CRC bytes included. The check symbols go into beat 7.
   * - ``replay``
     - Eight 256x128 macros. Row assembly, alternate-cycle write and read, bank and beat select.
   * - ``tx_merge``
     - East output. Fills a slot freed for a retry with the replayed flit. ``e_tx`` register.
   * - ``window``
     - Link initialization, ACK and NAK generation, retry bitmap and scheduler, go-back-N, replay timer, credits.
   * - ``rx_syndrome``
     - East input register. ``S0`` and ``S1`` per codeword, accumulated per beat.
   * - ``rx_delay``
     - Two 64x256 macros forming the one-flit delay, banked by cycle parity.
   * - ``rx_locate``
     - Error value and position per codeword, uncorrectable flag, link header patched from raw beat 7 and decoded early.
   * - ``rx_correct``
     - Byte-lane XOR on each beat leaving the delay.
   * - ``rx_check``
     - CRC-64 over the corrected beats, sequence class, control flit decode.
   * - ``reorder``
     - Eight 256x128 macros. Slot valid and filling bitmaps, in-order drain, cut-through select, ``w_rx`` register.
   * - ``regs``
     - Thresholds, status and error counters in ``core_clk``, core half of the ring handshake.
   * - ``ring_node``
     - Ring message handling and enumeration in ``ring_clk``, ring half of the handshake.
   * - wrappers
     - ``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``.

Every unit has ports ``clk`` and ``rst`` (active high, synchronous, from the
reset fan-out register of that unit) and ``scan_en`` where it has clock
gates. Datapath registers have no reset. Valid bits, counters and state
machines do.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All are in ``core_clk``. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``rx_ctrl_valid``
     - ``rx_check``
     - ``window``
     - Pulse in the acceptance cycle of a control or initialization flit whose CRC passed.
   * - ``rx_ctrl_type[3:0]``, ``rx_ctrl_goback``, ``rx_ctrl_seq[9:0]``, ``rx_ctrl_field2[9:0]``, ``rx_ctrl_field3[7:0]``
     - ``rx_check``
     - ``window``
     - Its header fields, from registers. They hold the flit's fields from at least two cycles before ``rx_ctrl_valid`` through its cycle, so the window can look them up a cycle ahead of acceptance.
   * - ``rx_expected[9:0]``
     - ``reorder``
     - ``window``
     - The receiver's ``expected``.
   * - ``rx_deliver``
     - ``reorder``
     - ``window``
     - Pulse when a flit is delivered good and ``expected`` advances.
   * - ``rx_dup``
     - ``rx_check``
     - ``window``
     - Pulse when a duplicate data flit passes its CRC.
   * - ``rx_nak_valid``, ``rx_nak_seq[9:0]``, ``rx_nak_count[7:0]``, ``rx_nak_goback``
     - ``rx_check``
     - ``window``
     - Pulse with a NAK for the window to send.
   * - ``rx_link_up``
     - ``window``
     - ``rx_check``
     - Level. Data flits are dropped while it is low. Control and initialization flits still reach the window, which drops control flits while the link is down.
   * - ``rx_rebase``, ``rx_rebase_seq[9:0]``
     - ``window``
     - ``rx_check``, ``reorder``
     - Pulse. Set ``expected``, clear every slot and drop any flit being stored. A flit already started on ``w_rx`` completes with its own verdict but does not advance ``expected``. NAK and duplicate outcomes of flits classified before the rebase are dropped.
   * - ``ctrl_valid``, ``ctrl_type[3:0]``, ``ctrl_goback``, ``ctrl_seq[9:0]``, ``ctrl_field2[9:0]``, ``ctrl_field3[7:0]``
     - ``window``
     - ``tx_stamp``
     - A control or initialization flit to send, held until ``ctrl_taken``. The fields are copied in that cycle.
   * - ``ctrl_taken``
     - ``tx_stamp``
     - ``window``
     - Pulse when the control flit gets a slot.
   * - ``retry_valid``, ``retry_seq[9:0]``
     - ``window``
     - ``tx_stamp``, ``replay``
     - Registered. The oldest flit marked for retry whose last row is written, held until ``retry_taken``. When nothing else is marked, an accepted NAK's first flit appears here in the cycle after acceptance. An ACK that releases the presented flit withdraws it from the next cycle. A retry taken in the ACK's own cycle completes.
   * - ``retry_taken``
     - ``tx_stamp``
     - ``window``, ``replay``
     - Pulse when the retry gets a slot, combinational in the grant cycle (it depends on ``w_tx_valid``). The window registers it before use.
   * - ``tx_allow``
     - ``window``
     - ``tx_stamp``
     - Level. The link is up and flits outstanding are below the far end's depth, so a new flit may start.
   * - ``tx_seq[9:0]``
     - ``window``
     - ``tx_stamp``
     - ``next_seq``, the number for the next new flit.
   * - ``tx_new_flit``
     - ``tx_stamp``
     - ``window``
     - Pulse in the cycle after beat 0 of a new data flit is accepted. ``tx_seq`` is sampled in the acceptance cycle, and ``next_seq`` then advances.
   * - ``replay_done``, ``replay_done_seq[9:0]``
     - ``replay``
     - ``window``
     - Pulse when the last row of a data flit is written.
   * - ``access_req``, ``access_write``, ``access_index[5:0]``, ``access_wdata[15:0]``
     - ``ring_node``
     - ``regs``
     - Four-phase request in ``ring_clk`` with held data, synchronized in ``regs``.
   * - ``access_ack``, ``access_rdata[15:0]``
     - ``regs``
     - ``ring_node``
     - Acknowledge in ``core_clk`` with held read data, synchronized in ``ring_node``.
   * - ``core_rst_ring``, ``ring_rst_core``
     - top
     - ``ring_node``, ``regs``
     - Each reset synchronized into the other clock, to clear that side's half of the handshake.
   * - ``ev_corrected[1:0]``, ``ev_uncorrectable``, ``ev_crc_fail``
     - receive units
     - ``regs``
     - Counter increments, once per flit.
   * - ``ev_nak_sent``, ``ev_nak_received``, ``ev_retried``, ``ev_goback``, ``ev_link_init``
     - ``window``
     - ``regs``
     - Counter increments.
   * - ``st_link_up``, ``st_requesting``, ``st_answering``, ``st_far_depth[7:0]``
     - ``window``
     - ``regs``
     - Status.
   * - ``cfg_ack_coalesce[5:0]``, ``cfg_ack_timer[11:0]``, ``cfg_replay_timer[15:0]``, ``cfg_init_interval[11:0]``
     - ``regs``
     - ``window``
     - Thresholds, already limited to their ranges.

Pipelines
---------

Transmit, in cycles after a beat is presented at ``w_tx``: input register (1),
stamp and CRC data tree (2), CRC state and insert (3), ECC tree (4), ECC state
and insert (5), merge into the ``e_tx`` register (6). Two cycles of the bound
of 8 are left for wire flight across the die.

Receive, in cycles after a beat is presented at ``e_rx``: input register (1),
which also writes the delay macro; read 11 cycles later (12, odd distance);
read data corrected into a register (14); CRC data tree (15); CRC state,
compare and output select into the ``w_rx`` register (17, with one spare
stage at 16). Beat 7 is in the input register in cycle 8, its syndromes are
complete in cycle 10, the error locations in cycle 12, and the patched header
is classified in cycle 13, when beat 0 leaves the macro.

Retry, after the acceptance cycle: the window registers ``retry_valid`` (1),
``tx_stamp`` grants the slot and ``replay`` registers the row address (2), the
first row is read (3), and bank and beat select and the merge load the ``e_tx``
register, which presents the first retried beat in cycle 4.

Memories
--------

Replay and reorder buffers each hold 128 flits as 512 rows of 512 bits. Row
``4 * slot + j`` holds beats ``2j`` and ``2j+1``. The bank is row bit 8 (slot
bit 6) and each bank is four macros side by side, bits 0 to 127 in the first.
The macro address is row bits 7:0. The even beat waits one cycle so that a row
is written in one cycle. A read returns two beats and the second waits one
cycle. In the replay buffer both beats of a row are staged and the row is
written in the cycle after its odd beat, because a write in the odd beat's own
cycle would collide with the first read of a retry placed behind that flit.

The receive delay writes the beat received in cycle ``t`` to 64x256 macro
``t % 2`` at address ``(t / 2) % 64``. The delay is odd, so each macro writes in
one cycle and reads in the next, whatever the gaps in ``e_rx_valid``.

Every macro sits behind its wrapper, and chip enable is low when idle. Read
data is used only in the cycle after its read.

Clocks, resets and crossings
----------------------------

``core_clk`` (909 ps) clocks every unit but the ring node. It enters at the
south-centre pin and feeds one tree. Clock gates are placed by hand in the RTL
through the ``clock_gate`` wrapper on the 256-bit pipeline registers, row
staging and wide counters. Their enable comes from the stage valid or bank
select, ORed with the unit reset where the gated registers have a reset value,
and their SE pin is ``scan_en``. The input register of the transmit path has
no gate, because a gate there would take its enable straight from
``w_tx_valid`` and its early clock leaves that path short of the west budget.

The tree builder clocks the gates from a short tree of their own, so the
registers behind a gate arrive up to about 100 ps ahead of the ungated ones.
After the tree is built, the flow puts BUFx2 cells ahead of each gate's clock
pin until its registers' mean arrival at the slow corner is within 10 ps of
the ungated registers' mean. A later gate clock also eases the gating checks.

The tree builder can also leave a register on a branch net beside the
branch's own buffers, where it is clocked a leaf buffer's delay (about 60 ps
at SS) ahead of the registers around it. After the tree is built, the flow
moves each such register to the nearest leaf buffer below that branch.

The SRAM clock pins are taken off the clock before the tree, because the
tree builder would otherwise give them a tree of their own, clocked well
ahead of the registers around them. Each bank then gets a clock branch of its
own: the two reorder banks, the two replay banks and each receive delay
macro. A BUFx12f beside the ``core_clk`` pin feeds every branch. From there
BUFx4 repeaters every 60 um run up to the channel, along it and into the
bank's pin gap, where a BUFx12f drives the bank's clock pins, which lie at
the channel edge of each bank. The repeaters give the branch a known early
arrival, and BUFx2 cells ahead of the bank driver delay it to the mean
arrival of the registers that launch to and capture from the bank.

The intended arrival is balanced with those registers. An early memory clock
would help the read paths (about 220 ps from clock to data at SS) but would
cost the write paths and the memory address and enable paths the same
amount, and those start from registers spread over the whole channel. The
branch has fewer and smaller stages than the register tree, so its delay
falls further at the fast corner. The flow therefore balances the mean of
the SS and FF offsets to within 8 ps, which puts the memories a few ps late
at SS and a few ps early at FF. Early at FF only adds to the memories' hold
margin of about 50 ps on every input. The flow sets the branches after the
tree and reports each bank against its registers at both corners at every
later stage and on the final layout.

``ring_clk`` (10 ns) clocks the ring node alone and enters on the north edge.

No ASAP7 scan flop has an asynchronous reset, so each reset pin passes a
two-flop synchronizer in each clock and is registered once more per unit.
Unit resets are synchronous and active high. The only crossings are the ring
handshake (request with held index and data into ``core_clk``, acknowledge
with held read data back) and the reset copies, each through ``sync_2ff``.
Each is bounded by ``set_max_delay`` of one ``core_clk`` period with no hold
check, never by clock groups.

Every flop is a scan flop (``SDFHx1``, output QN only, so each chain inverts
from flop to flop). The flow stitches eight ``core_clk`` chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one ``ring_clk`` chain
(``scan_in[8]`` to ``scan_out[8]``) by location. No chain crosses a domain,
and no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is set from 53% utilization, long from west to east, and was
fixed at RTL freeze. Utilization counts standard cells, taps and
macros over the core area, as the floorplan and the sign-off placement check
count it. The macros take 16 x 16.72 x 84 + 2 x 33.25 x 46.8 = 25,584 um2.
The placement of run r05, on the frozen RTL, holds 8,929 um2 of standard
cells with taps, end caps and repair buffers. The core is therefore
(8,929 + 25,584) / 0.53 = 65,118 um2, and with a 4.32 um margin on every side
the die is 1.5:1. Rounded up to the row and site grid, that gives:

.. list-table::
   :header-rows: 1

   * - Box
     - Size (um)
     - Corners (um)
   * - Die
     - 323.136 x 215.730 (1.498:1)
     - (0, 0) to (323.136, 215.730)
   * - Core
     - 314.496 x 207.090, 65,130 um2
     - (4.320, 4.320) to (318.816, 211.410)

``flow/outline.txt`` holds these boxes. ``make freeze-outline`` writes it from
a placed database with ``scripts/freeze_outline.py``, and the floorplan stage
and the outline check both read it.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - West third, north and south edges
     - Reorder buffer, two banks of four 256x128 macros, pins facing the west port strip and the channel.
   * - East third, north and south edges
     - Replay buffer, two banks of four, with bank select, merge and ``e_tx`` registers between them beside the channel.
   * - Middle third
     - The receive delay pair, one macro above and one below the channel, with syndrome, locate and check logic around them. Ring node at the north centre.
   * - Central channel, 39 um
     - The transmit bus west to east and the receive bus east to west, on M4 to M7 and over the macros on M6.
   * - West and east edges
     - ``w_`` and ``e_`` pins on M4 and M6 within the channel's height, ordered so that the two buses do not cross.
   * - North and south edges
     - ``r_``, ``ring_clk`` and ``ring_rst_n`` on the north, ``core_clk``, ``core_rst_n`` and ``scan_`` on the south, on M5.

Macros stand 10 um apart within a bank, so their left-edge pins on M4 have a
channel each. Each is oriented so that its pins face the logic that drives or
reads it. The gaps between the columns of a bank carry a soft placement
blockage, which keeps the global placer from spreading logic into them.

Every data port meets a BUFx2 beside its pin, so that no port drives or is
driven by logic directly. ``scan_en`` gets its buffer tree with the clock tree.

Power
-----

Rails run on M1 and M2, straps on M5 and M6 over the core and the macros (the
macros' own supplies are M4 stripes), and a mesh on M8 and M9 carries the
block's supply pins. M7 carries signals and via landings only. The static
drop limit is 2.5% per rail, with 3.0 mW for each 256x128 macro and 2.0 mW
for each 64x256 macro as estimates.

Timing constraints
------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes, in
ps and fF. In ``func`` the clocks are 909 ps and 10 ns with 30 ps setup and
8 ps hold uncertainty, 5% early and late derates on cells and nets, and 10% on
the macros, which have a typical view only. Port delays count from the mean
clock arrival at the registers: 330 ps in and out on the west, 430 ps in and
450 ps out on the east, 4.5 ns on the ring. The scan ports get 30% of their
clock in ``func`` too (273 ps on core_clk, 3 ns on ring_clk), because the
last register of each chain still drives its ``scan_out``. In ``shift`` both
clocks are 10 ns, ``scan_en`` is 1, the resets are held inactive and the scan
ports have 3 ns in and out. The functional ports keep their share of the
clock in ``shift``: 36.3% on the west, 47.3% in and 49.5% out on the east and
45% on the ring (3.63, 4.73, 4.95 and 4.5 ns). The clock and reset pins are
driven by BUFx4 on core_clk and BUFx2 on ring_clk in both modes, like the
interfaces that they serve.

Timing closure
--------------

The flow times one mode, ``constraints/flow.sdc``, which is ``func`` with the
chain inputs left free. The chain links are timed at the SI pins in ``func``
already, so the flow also repairs hold from ``scan_in`` into the first
register of each chain. Hold does not depend on the period, and ``scan_in``
keeps its shift budget there, so these are the shift mode's own hold checks.
``scan_en`` stays at 0: timed at 909 ps, its tree of about 800 buffers to
every register came out 500 ps short and repair filled it with chains of
buffers.

Hold is repaired in three places. After the clock tree it is repaired at both
corners on the placement estimate with a 5 ps margin. After global route it
is repaired again on the routed estimate, keeping 10 ps of setup, so that
only what detailed routing changes is left. The ECO on the routed database
works in up to four rounds: it extracts the wires, pulls the late launch
register of a failing path one tree level in where the paths into it have
70 ps to spare (never a port register, whose clock the port budgets count
from) and each path out of it stays repairable for hold, moves the
memories' clocks for setup only as far as every pin on the other side
stays repairable for hold (an endpoint is repairable when it keeps the hold
margin or has the setup slack for the delay buffers it would need), repairs slew and capacitance, splits nets still slow on their
extracted wires, repairs setup to +10 ps by sizing and threshold and pin
swaps, and delays each endpoint still within 10 ps of a hold miss by BUFx2
cells at its own pin (halfway along the wire where the pin is slow or far
from its driver), only where the endpoint keeps 20 ps of setup after them. It then legalizes only the new and
resized cells, routes the changed nets on incremental global routes and
saves the round and extracts once more. A round that changed at most 300
nets routes only those again in detail, beside the kept wires; a larger
round, or a local route that leaves a violation or stops, routes every net
again in detail on the kept guides. The round with the best worst slack over setup and hold is kept.
A buffer at the endpoint's pin slows no other load of the net, so no setup
path that shares the driver pays for the fix.

RTL freeze
----------

The RTL was frozen at commit 1010fa8, whose last change took the clock gate
off the transmit input register. The outline above was fixed from the
placement of that RTL in run r05. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and the commit that makes
it names that reason. Coverage runs in CI from the freeze on.

Two changes came after the freeze. Commit 821faeb corrects a simulation
assertion and synthesizes to the same netlist. Commits df6b7e0 and 4255fcc
mend five receive and transmit rules that directed bench tests showed
broken: the NAK count of a good flit dropped behind a failed copy of
itself, the uncorrectable count of idle and unknown flits, new flits
passing marked ones, the acknowledge state across a re-base and the first
request interval. Releases 1.4, 1.5 and 1.6 are layouts of that RTL in the
same outline, and the release notes say how each was built.
