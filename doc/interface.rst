Forth-FEC interface
===================

Forth-FEC terminates the fiber side of one x4 port of the PCIe fabric
extender. The host link controller on the west hands it 256-byte flits, and
the block stamps, protects and sends them east to the optical DSP's framer,
keeping a copy of each for selective retry. Flits from the far end arrive on
the east, are corrected, checked and put back in order, and leave west to the
host. Both ends of a fiber carry one copy of this block, so everything on the
fiber is defined here.

This page gives what you see at the ports and in the registers. It is complete
enough to build a testbench or a far-end model from.

Clocks and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk``
     - 909 ps (1.1 GHz). Every ``w_`` and ``e_`` port is sampled and driven on its rising edge.
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``. Every ``r_`` port belongs to it.
   * - ``REORDER_DEPTH``
     - Flits that the receiver can hold behind a gap. 128 in this release.
   * - Replay depth
     - 128 flits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous.
   * - ``w_tx_valid``
     - in
     - 1
     - Host beat valid.
   * - ``w_tx_ready``
     - out
     - 1
     - Block accepts a beat in a cycle where valid and ready are both high.
   * - ``w_tx_sof``
     - in
     - 1
     - Beat 0 of a flit.
   * - ``w_tx_data``
     - in
     - 256
     - Host beat. Bytes 236 to 255 of the flit (beat 7, bytes 12 to 31) are ignored and overwritten.
   * - ``w_crd_valid``
     - out
     - 1
     - Credit grant, one cycle.
   * - ``w_crd_flits``
     - out
     - 8
     - Flits granted with ``w_crd_valid``, 1 to 255.
   * - ``w_link_up``
     - out
     - 1
     - The link initialization exchange has completed and data can flow.
   * - ``w_rx_valid``
     - out
     - 1
     - Beat to the host. There is no back-pressure.
   * - ``w_rx_sof``
     - out
     - 1
     - Beat 0 of a flit.
   * - ``w_rx_eof``
     - out
     - 1
     - Beat 7 of a flit.
   * - ``w_rx_bad``
     - out
     - 1
     - With ``w_rx_eof``: drop this flit. It is delivered again later.
   * - ``w_rx_data``
     - out
     - 256
     - Corrected beat.
   * - ``e_tx_valid``
     - out
     - 1
     - Beat to the framer. There is no back-pressure.
   * - ``e_tx_sof``
     - out
     - 1
     - Beat 0 of a flit.
   * - ``e_tx_data``
     - out
     - 256
     - Beat to the fiber.
   * - ``e_rx_valid``
     - in
     - 1
     - Beat from the framer.
   * - ``e_rx_sof``
     - in
     - 1
     - Beat 0 of a flit.
   * - ``e_rx_data``
     - in
     - 256
     - Beat from the fiber.
   * - ``r_in_valid``
     - in
     - 1
     - Ring word valid.
   * - ``r_in_data``
     - in
     - 16
     - Ring word.
   * - ``r_out_valid``
     - out
     - 1
     - Ring word valid.
   * - ``r_out_data``
     - out
     - 16
     - Ring word.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs. Bits 0 to 7 are core_clk chains, bit 8 the ring_clk chain.
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs. Tied low in the RTL and connected when the chains are stitched.

Flit layout
-----------

A flit is 256 bytes sent as eight beats of 32 bytes. Byte ``k`` is in beat
``k / 32`` at bits ``8*(k % 32) + 7`` down to ``8*(k % 32)`` of the beat. The
layout follows the PCIe 6.x flit mode.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 235
     - Payload. Zero in control, initialization and idle flits.
   * - 236 to 241
     - Link header, 48 bits, byte 236 least significant.
   * - 242 to 249
     - CRC-64 over bytes 0 to 241, most significant byte in byte 242.
   * - 250 to 255
     - ECC check symbols.

Link header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Data flit
     - Control flit
     - Initialization flits
   * - 3:0
     - type
     - 1
     - 2
     - 3 request, 4 answer, 5 confirmation
   * - 4
     - goback
     - 0
     - 1 when the NAK asks for go-back-N
     - answer: 1 when its sender is still requesting
   * - 17:8
     - seq
     - sequence number
     - ACK: the last sequence received in order
     - sender's next transmit sequence
   * - 33:24
     - field2
     - 0
     - NAK: first sequence to resend
     - bits 7:0: sender's ``REORDER_DEPTH``
   * - 47:40
     - field3
     - 0
     - NAK count, 0 for an ACK alone
     - initialization epoch (request, answer), 0 (confirmation)

A control flit carries a NAK when ``goback`` is set or field3 is not zero. A
go-back-N NAK has field3 of at least 1, which is otherwise ignored.

Type 0 is an idle flit. Other types and every bit not listed are zero when sent
and ignored when received. A flit of an unknown type is dropped.

CRC
~~~

The CRC is CRC-64/ECMA-182 as the standard ECMA-182 (Annex B) defines it:
generator ``0x42F0E1EBA9EA3693``, initial value zero, bits taken most
significant first within each byte, no reflection and no final inversion. It
covers bytes 0 to 241 in order. Over the nine ASCII bytes ``123456789`` it gives
``0x6C40DF5F0B497347``. The 64-bit result is stored most significant byte first
in bytes 242 to 249.

ECC
~~~

Symbols are bytes in GF(2^8) with field polynomial ``x^8 + x^4 + x^3 + x^2 + 1``
(``0x11D``) and primitive element ``alpha = 0x02``. Codeword ``i`` (0, 1, 2) holds
the bytes ``k`` with ``k % 3 == i``; byte ``k`` is symbol position ``m = k / 3``
in its codeword. Codeword 0 has 86 symbols, codewords 1 and 2 have 85.

Each codeword satisfies two parity checks, with generator roots ``alpha^0`` and
``alpha^1``::

    S0 = sum over m of c[m]            = 0
    S1 = sum over m of c[m] * alpha^m  = 0

The check symbols are bytes 250 to 255: bytes 252 and 255 for codeword 0,
250 and 253 for codeword 1, 251 and 254 for codeword 2. With ``p < q`` the
positions of a codeword's two check symbols and ``A`` and ``B`` the sums of its
other symbols (unweighted and weighted by ``alpha^m``)::

    c[q] = (B + A * alpha^p) / (alpha^p + alpha^q)
    c[p] = A + c[q]

The ECC covers every byte from 0 to 249, CRC included. These choices are the
extender's own. Both ends are this block, so no outside standard binds them.

Decoding
~~~~~~~~

For each codeword the receiver computes ``S0`` and ``S1``:

.. list-table::
   :header-rows: 1

   * - ``S0``
     - ``S1``
     - Outcome
   * - 0
     - 0
     - No error.
   * - not 0
     - not 0
     - One symbol in error at ``m = log(S1) - log(S0)`` (mod 255), value ``S0``. If ``m`` is not a position of the codeword, the codeword is uncorrectable.
   * - 0
     - not 0
     - Uncorrectable.
   * - not 0
     - 0
     - Uncorrectable.

A correctable codeword is corrected, and counted in ``CNT_CORRECTED``, whatever
the CRC then says and even when another codeword of the flit is uncorrectable.
A flit with an uncorrectable codeword is passed on uncorrected and, with a
failed CRC, counted as uncorrectable. The CRC decides whether a flit is good.

Transfers
---------

West transmit
~~~~~~~~~~~~~

A flit is eight beats in consecutive accepted cycles, the first with
``w_tx_sof``. ``w_tx_ready`` is registered and changes only at a flit boundary,
that is, while no flit is part way through ``w_tx``. Once you have started a flit
the block accepts its other seven beats in the next seven cycles if you keep
``w_tx_valid`` high. Keep it high: a flit with a gap is sent with the gap,
discarded by the far end and then sent again from the replay buffer, which
costs a retry.

Start a flit only when you hold a credit. Each flit spends one credit.

Credits
~~~~~~~

The block grants credits with ``w_crd_valid`` and ``w_crd_flits``. After
``w_link_up`` rises it grants the far end's ``REORDER_DEPTH`` in full, within
eight cycles, or 128 if the far end announced more, since the replay buffer
holds 128 flits. After that, each ACK from the far end that releases ``k`` flits
from the replay buffer grants ``k``. Flits outstanding at the far end therefore
never exceed its reorder depth. A far end that announces a depth of 0 brings
the link up with no grant. A working far end announces 1 to 255.

When ``w_link_up`` falls every credit that you hold is void. Set your count to
zero. ``w_tx_ready`` is low from the next flit boundary until ``w_link_up``
rises again and the new grant has been given. The block also holds
``w_tx_ready`` low while the flits in its pipeline and replay buffer reach the
far end's depth, so a host that overruns its credits is stalled, not
corrupted.

West receive
~~~~~~~~~~~~

Flits reach the host in sequence order, each as eight beats in consecutive
cycles from ``w_rx_sof`` to ``w_rx_eof``. A flit is passed through as it
arrives (cut-through) when it is the next one in order, so its CRC verdict
comes with its last beat. ``w_rx_bad`` high with ``w_rx_eof`` tells you to
drop the flit. That happens when its CRC failed and when it followed a flit
whose CRC failed. The dropped sequence is delivered again, in order, after the
retry. A flit without ``w_rx_eof`` (cut short by a core reset) is dropped too.

Only data flits reach ``w_rx``. Control, initialization and idle flits never
do.

East ports
~~~~~~~~~~

``e_tx`` sends flits as eight beats in consecutive cycles, the first with
``e_tx_sof``. Between flits ``e_tx_valid`` can be low for any number of cycles.

``e_rx`` must receive flits the same way. The receiver drops a flit whose eight
beats are not consecutive, or that is cut short by a new ``e_rx_sof`` or by
``e_rx_valid`` falling. A beat without a flit in progress and without
``e_rx_sof`` is ignored.

Latency
~~~~~~~

Latency is counted from the cycle in which a beat is presented at one port to
the cycle in which the same beat is presented at the other.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Design value
   * - ``w_tx`` to ``e_tx``, error-free
     - 8
     - 6
   * - ``e_rx`` to ``w_rx``, error-free and in order
     - 18
     - 17
   * - Accepted NAK to first retried beat at ``e_tx``, no flit in progress
     - 5
     - 4

A control flit is accepted in the cycle in which its last beat would have been
presented at ``w_rx``. That is the receive check depth, 17 cycles after its last
beat at ``e_rx``. A testbench measures retry latency from the NAK flit's last
beat at ``e_rx`` and subtracts 17.

The retry bound holds when no flit is part way through ``w_tx`` or the
transmit pipeline. Otherwise the retried flit takes the next slot freed at
``w_tx``, as described under the link rules.

The receive bound holds for flits that are cut through. After a gap the drain
delivers stored flits at line rate, and cut-through resumes once the reorder
buffer is empty. Whether a flit that arrives as a drain ends is cut through or
stored is free. It is delivered in order either way.

Link rules
----------

Sequence numbers
~~~~~~~~~~~~~~~~

Data flits carry a 10-bit sequence number that counts up by one for each new
flit and wraps at 1024. A retried flit keeps its number. Arithmetic on sequence
numbers is modulo 1024.

The transmitter keeps ``next_seq`` (the number for the next new flit) and
``ack_base`` (the oldest flit not yet acknowledged). Flits from ``ack_base`` to
``next_seq - 1`` are outstanding and held in the replay buffer at slot
``seq % 128``. Their number never exceeds the far end's reorder depth.

The receiver keeps ``expected``, the sequence of the next flit that the host
needs. For an arriving data flit with sequence ``s``, ``d = (s - expected) % 1024``
gives its class:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Action
   * - expected
     - ``d == 0``
     - Delivered, cut through when allowed, else stored and drained.
   * - ahead
     - ``0 < d < REORDER_DEPTH``
     - Stored. A gap before it is reported by NAK.
   * - duplicate
     - ``d >= 1024 - 128`` (128 is the replay depth)
     - Dropped. An ACK is sent soon.
   * - beyond
     - otherwise
     - Dropped. A go-back-N NAK is sent.

Reorder buffer
~~~~~~~~~~~~~~

Every data flit of class expected or ahead is written to reorder slot
``s % 128`` as it streams, whether or not it is also cut through. The slot is
written only if, when the flit's header is decoded, it is neither valid nor
being filled. Otherwise the flit is dropped, so a corrupted header or a failed
resend never overwrites a stored flit. A flit fills its slot from its header
decode until its verdict, so a flit whose first beat reaches ``e_rx`` fewer
than 11 cycles after the first beat of an earlier flit for the same slot is
dropped, even when the earlier one fails its CRC. When the flit's CRC passes and it was
not delivered good by cut-through, the slot becomes valid. When it fails the
slot is freed.

The drain delivers the slot of ``expected`` when it is valid, frees it and
advances ``expected``.

A flit is cut through only when all of these hold at its header decode:

* it is of class expected, counting a flit that is being cut through and
  still waits for its verdict as delivered good, unless a flit ahead of it
  has already failed its CRC;
* its predecessor has been delivered to ``w_rx`` or is itself being cut
  through;
* the drain is idle and no slot is valid or being filled by a flit that is
  not itself being cut through.

A flit that is only stored is delivered by the drain after it. A flit cut
through behind one whose CRC then fails ends with ``w_rx_bad``. If its own CRC
passed, its slot becomes valid and it drains after the retried flit.

ACK and NAK
~~~~~~~~~~~

A control flit carries an ACK, ``expected - 1``, and optionally one NAK. The
receiver sends:

* an ACK once ``ACK_COALESCE`` flits delivered good (16 after reset) wait
  unacknowledged, counted since the last control flit sent, and when flits have
  been delivered and not acknowledged for ``ACK_TIMER`` cycles (256 after reset)
  counted from the oldest unacknowledged delivery, and soon after a duplicate;
* a NAK of the flits missing between the newest flit stored or delivered good
  (or ``expected``) and an ahead flit that passed its CRC, so each gap is
  reported once. A good flit that the reorder buffer dropped at header decode
  counts as missing;
* a NAK of one flit for an expected flit whose CRC failed;
* a go-back-N NAK (``goback`` set, field2 = ``expected``) for a beyond flit,
  once for each value of ``expected``.

A duplicate or beyond flit is acted on only when its CRC passed.

A pending NAK that has not been sent yet is merged with a new one into the
range that covers both.

The transmitter handles a received control flit in this order:

1. The ACK releases every outstanding flit up to and including its sequence.
   Their replay slots are freed and their credits granted. An ACK outside the
   outstanding range is ignored.
2. The NAK marks for retry the outstanding flits from field2 for field3 flits.
   A go-back-N NAK marks every outstanding flit from field2 on. Flits outside
   the outstanding range, and flits released by the same flit's ACK, are not
   marked.

Marked flits are resent oldest first. A resend already offered for the next
slot goes first, even when a NAK then marks an older flit. A flit whose last
replay row has not been written yet is resent once it has.

Replay timer
~~~~~~~~~~~~

While flits are outstanding, the timer counts cycles since ``ack_base`` last
moved. When it reaches ``REPLAY_TIMER`` (1024 after reset) every outstanding
flit is marked for retry, as by a go-back-N NAK, and the timer starts again.

Slots on e_tx
~~~~~~~~~~~~~

Each flit slot at ``e_tx`` goes to a retried flit, else a control flit, else a
new flit from the host. A control flit that has already waited behind one
retried flit goes ahead of the next retried flit, so ACKs keep flowing while
both ends replay. Initialization flits are control flits for this rule.

Under traffic, a retried or control flit takes a slot freed at ``w_tx``:
``w_tx_ready`` falls at the next flit boundary for one flit, and the freed slot
carries the control flit through the transmit pipeline, or is filled by the
replayed flit at the merge. No new beat is ever displaced.

Link initialization
~~~~~~~~~~~~~~~~~~~

Initialization uses three flit types: request, answer and confirmation. Each
carries the sender's ``next_seq`` and ``REORDER_DEPTH``. A request carries in
field3 the sender's initialization epoch, an 8-bit count with no reset that
advances by one at the end of every core reset. An answer carries in field3 the
epoch of the request that it answers, and has ``goback`` set when its sender is
itself still requesting.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - Core reset ends
     - Start requesting: send a request at once and then at each tick of the initialization timer.
   * - Request received
     - Set ``expected`` from it, note its depth and epoch, empty the replay and reorder buffers, and start answering: answer it in the next free slot, then at each tick until a confirmation arrives. A confirmation that is due is dropped unless it already waits for the next slot at ``e_tx``. The far end answers until it is confirmed, so a later answer is confirmed instead.
   * - Answer received
     - While requesting, and only if its field3 equals the own epoch: set ``expected`` from it, note its depth and stop requesting. If its ``goback`` is set and the block is not answering yet, also start answering, but send no answer until a request arrives. If it is answering already, it goes on answering. While answering and no longer requesting, set ``expected`` from any answer and note its depth, whatever its field3. Send a confirmation, unless requesting and the epoch differs, in which case the answer is ignored. One confirmation serves every answer accepted before its slot is granted.
   * - Confirmation received
     - Stop answering.

One initialization timer runs while the block is requesting or answering,
silently too, and ticks every ``INIT_INTERVAL`` cycles. A tick that finds a
request or answer still waiting adds none. When an answer and a request are
due together, the answer goes first and the request takes the next slot.

``w_link_up`` is high when the block is neither requesting nor answering. While
it is low, received data and control flits are dropped and no data flit is sent.
A data flit counts as received in the fifth cycle after its last beat at
``e_rx``, when its header is decoded, so one whose last beat comes up to 5
cycles before ``w_link_up`` rises is kept.
A flit whose slot at ``e_tx`` was granted by the cycle in which the link state
changes still leaves whole, its first beat up to 12 cycles after ``w_link_up``
changes. A request or answer can therefore follow a rise of ``w_link_up``, and a
data flit or resend can follow a fall. The far end confirms or drops such a flit
as these rules give, and a data flit among them is not kept for retry. An answer
that arrives while the link is up is confirmed again and changes nothing else,
so a lost confirmation is repaired by the next answer. An end grants answers a
slot only while its link is down, when its ``next_seq`` cannot change, so an
answer taken while answering repeats the values already set. The confirmation
follows the sender's last request on the fiber, so a request that arrives after
a confirmation is always a new reset of the far end. When
both ends reset together, each requests and answers, and the link comes up
when both have been confirmed.

The epoch keeps an answer to a request from before a core reset from
completing the exchange after it. The ``goback`` bit of an answer covers a
request lost at power-on. Without it, the end whose request got through could
come up and send data that the other end's late request would then empty
from its replay buffer.

A far end that works never sends a data flit right behind its request, but a
faulty one can. The block accepts the request at the receive check depth
after its last beat, as it does a control flit, and ``w_link_up`` is low
from the next cycle. A data flit whose first beat follows the request's last
beat with no idle cycle has had its header decoded by then. It is never
stored, does not advance ``expected`` and leaves its reorder slot free. If
it was being cut through, its first beat reaches ``w_rx`` in the cycle in
which ``w_link_up`` falls, and it is delivered whole, with ``w_rx_bad`` set
only when its own CRC failed. A data flit that follows the request after one
or more idle cycles is dropped, as is every data flit while the link is
down. In both cases the request is answered as the table gives, and the
flits of the new exchange are stored and delivered as usual. The same holds
for a flit drained from the reorder buffer: one whose first beat reaches
``w_rx`` by the cycle in which ``w_link_up`` falls is delivered whole, and no
other flit starts at ``w_rx`` until the link is up again.

Registers
---------

Registers are 16 bits, read and written over the ring. Counters count up, wrap
at 65536 and are cleared by core reset. Core reset restores every register to
its reset value. Ring reset changes none. Writes to read-only registers are
acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xFEC4
     - Block identity. Answered by the ring node even during core reset.
   * - 0x01
     - ``STATUS``
     - RO
     - 0x0002
     - Bit 0 link up, bit 1 requesting, bit 2 answering, bits 15:8 far end's reorder depth.
   * - 0x02
     - ``ACK_COALESCE``
     - RW
     - 16
     - Flits delivered per ACK, 1 to 63.
   * - 0x03
     - ``ACK_TIMER``
     - RW
     - 256
     - Cycles before unacknowledged deliveries force an ACK, 16 to 4095.
   * - 0x04
     - ``REPLAY_TIMER``
     - RW
     - 1024
     - Cycles without ACK progress before go-back-N, 64 to 65535.
   * - 0x05
     - ``INIT_INTERVAL``
     - RW
     - 64
     - Cycles between ticks of the initialization timer, 16 to 4095.
   * - 0x10
     - ``CNT_CORRECTED``
     - RO
     - 0
     - Symbols corrected, in every flit received whole, idle flits included.
   * - 0x11
     - ``CNT_UNCORRECTABLE``
     - RO
     - 0
     - Flits of any type with an uncorrectable codeword and a failed CRC.
   * - 0x12
     - ``CNT_CRC_FAIL``
     - RO
     - 0
     - Data flits whose CRC failed, whatever the link state.
   * - 0x13
     - ``CNT_NAK_SENT``
     - RO
     - 0
     - NAKs sent.
   * - 0x14
     - ``CNT_NAK_RECEIVED``
     - RO
     - 0
     - NAKs accepted while the link is up, whether or not they mark a flit.
   * - 0x15
     - ``CNT_RETRIED``
     - RO
     - 0
     - Flits resent from the replay buffer.
   * - 0x16
     - ``CNT_GOBACK``
     - RO
     - 0
     - Go-back-N NAKs so accepted, and replay timer expiries.
   * - 0x17
     - ``CNT_LINK_INIT``
     - RO
     - 0
     - Link initializations completed.

A read-write register holds all 16 bits as written and reads them back, and
the block uses the nearest value in range (0x0040 in ``ACK_COALESCE`` acts as
63). ``STATUS`` bits not listed read 0. Reads of an unlisted index return 0.

Register ring
-------------

The ring carries 16-bit words, one per ``ring_clk`` cycle with ``r_in_valid``
or ``r_out_valid`` high. Every message is two words in consecutive cycles: a
header and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - opcode
   * - 11:6
     - node address
   * - 5:0
     - register index

.. list-table::
   :header-rows: 1

   * - Opcode
     - Message
     - Data word
   * - 0x1
     - ``ENUM``: the node takes the address field as its own and forwards the message with the address plus one, modulo 64.
     - 0
   * - 0x2
     - ``READ`` request
     - 0
   * - 0x3
     - ``WRITE`` request
     - value
   * - 0x4
     - ``READ_DATA`` response
     - value
   * - 0x5
     - ``WRITE_ACK`` response
     - 0
   * - 0x6
     - ``NOT_READY`` response: the core is in reset and nothing was done
     - 0
   * - 0x7
     - ``BUSY`` response: an access to this node is still in progress and nothing was done
     - 0

A node forwards every message that is not a request to its own address,
unchanged, two ring cycles later. After ring reset it has no address and
forwards requests until an ``ENUM`` reaches it. A request to its own address is
taken off the ring and answered with a response that carries the same address
and index. An access is in progress until its response header is on
``r_out``. A request whose data word reaches ``r_in`` before that ring cycle is
answered ``BUSY``. The node holds one ``BUSY`` response. A request refused while
another ``BUSY`` waits for the ring output replaces it, and only the later one
is answered. The response is sent as soon as the access is done and the ring
output is free, so responses can come back out of order between nodes. Keep
one access at a time in flight to each node.

A core register access crosses to ``core_clk`` by a four-phase handshake and
takes about six ring cycles. Counters are read from a snapshot taken in the
core cycle in which the request arrives there, so the snapshot holds every
update of the cycles before it and none after.

Resets
------

Each reset is active low and asynchronous at the pin. It is synchronized by
two flops in its own clock and in the other clock, then registered once more
before it reaches the units.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports stopped
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles and 5 ``ring_clk`` cycles
     - 4 ``core_clk`` cycles after the pin falls
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``core_clk`` cycles
     - 4 ``ring_clk`` cycles after the pin falls

While ``core_rst_n`` is in effect, ``w_tx_ready``, ``e_tx_valid``,
``w_rx_valid``, ``w_crd_valid`` and ``w_link_up`` are low and ``e_rx`` and
``w_tx`` are ignored. A flit part way through ``e_tx`` or ``w_rx`` is cut
short and dropped by its receiver. Beats accepted at ``w_tx`` before the stop
are lost with the host's credits. The ring node answers accesses to core
registers with ``NOT_READY`` and still forwards messages and answers ``ID``.
``w_tx`` and ``e_rx`` are sampled again from the fourth ``core_clk`` rising
edge after the pin rises, and the link initializes. A core register request
whose header reaches ``r_in`` at the fourth ``ring_clk`` rising edge after the
pin rises, or later, is performed. An earlier one can be answered
``NOT_READY``.

While ``ring_rst_n`` is in effect, ``r_out_valid`` is low and ``r_in`` is
ignored. The node forgets its address and any access in progress. A core
register write already performed stays performed, and none is performed
without a request. The core side of the link is not affected. The node
hears ``r_in`` again from the fourth ``ring_clk`` rising edge after the pin
rises.

Both resets together act as each alone. Either can start or end in any cycle
of a ring access.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Replay read and replay row write in the same cycle
     - The write goes first and the read follows in the next cycle. Without a write waiting a read goes at once.
   * - Reorder slot write and drain of the same slot
     - A slot being drained is valid, so a flit for it is dropped at header decode.
   * - Reorder drain read and slot row write in the same cycle
     - The write goes first. The drain keeps its beats consecutive at ``w_rx`` by reading ahead.
   * - Ring access and counter update in the same cycle
     - The snapshot holds the old value. The update is kept.
   * - ACK and NAK of one sequence in one control flit
     - The ACK wins. The flit is released and not resent.
   * - ACK release and a retry already reading the same flit
     - The retry completes. The far end drops the copy as a duplicate.
   * - Replay timer expiry and a NAK in the same cycle
     - Both mark their flits. The union is resent.
   * - Retried, control and new flit waiting for one slot
     - Retried first, then control, then new, except that a control flit that has waited behind one retried flit goes before the next.
   * - Request received while requesting
     - Both ends re-base and answer. Each stops requesting on the first answer.
   * - NAK or timer mark of a flit whose resend is under way
     - The flit may or may not be sent once more. The far end drops a second copy as a duplicate.
