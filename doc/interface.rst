Palitana-LL interface specification
===================================

Palitana-LL (top module ``cxl_ll``) is the CXL link layer and ARB/MUX of one x8
port. It exchanges 256-byte flits with the PCS hard macro ``u_pcs`` inside the
block, and messages with the transaction layers on its north edge. This
document gives everything that is visible at the ports and registers. You can
verify the block from it alone.

Clocks and ports
----------------

The PCS sources ``link_clk`` (1.0 GHz). Every channel port and every PCS pin is
synchronous to the rising edge of ``link_clk``. The forwarded copy
``link_clk_out`` clocks the transaction layers. The register ring runs on
``ring_clk`` (200 MHz), which is asynchronous to ``link_clk``. While
``test_mode`` is 1, both clock trees are driven from ``scan_clk`` and the PCS is
held in reset.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cache_tx_valid`` / ``cache_tx_ready`` / ``cache_tx_data``
     - in / out / in
     - 1 / 1 / 256
     - link
     - CXL.cache transmit message
   * - ``mem_tx_valid`` / ``mem_tx_ready`` / ``mem_tx_data``
     - in / out / in
     - 1 / 1 / 256
     - link
     - CXL.mem transmit message
   * - ``io_tx_valid`` / ``io_tx_ready`` / ``io_tx_data``
     - in / out / in
     - 1 / 1 / 128
     - link
     - CXL.io transmit message
   * - ``cache_rx_valid`` / ``cache_rx_ready`` / ``cache_rx_data``
     - out / in / out
     - 1 / 1 / 256
     - link
     - CXL.cache receive message
   * - ``mem_rx_valid`` / ``mem_rx_ready`` / ``mem_rx_data``
     - out / in / out
     - 1 / 1 / 256
     - link
     - CXL.mem receive message
   * - ``io_rx_valid`` / ``io_rx_ready`` / ``io_rx_data``
     - out / in / out
     - 1 / 1 / 128
     - link
     - CXL.io receive message
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring
     - ring word to the next node
   * - ``ring_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks
   * - ``link_rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - active-low resets of the two domains
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static / scan
     - test mode select, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in / out
     - 16
     - scan
     - scan chain ends
   * - ``link_clk_out``
     - out
     - 1
     -
     - forwarded link clock

Forwarded clock
~~~~~~~~~~~~~~~

The transaction layers' clock tree starts at ``link_clk_out``. The timing of the
channel ports counts from the mean clock arrival ``M`` of the block's ``link_clk``
flip-flops, so the transaction layers' registers must be clocked at ``M`` as
well. ``M`` is the mean over these flip-flops of the latency of each one's active
edge, midway between the early and the late arrival, and the SRAM clock pins are
not part of it. The block switches ``link_clk_out`` ahead of ``M``, and you must
build the transaction layers' tree with the insertion delay below, from the port
to the clock pins of its registers.

.. list-table:: Insertion delay of the transaction layers' tree
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Tolerance (ps)
   * - SS
     - 120
     - +/- 15
   * - FF
     - 73
     - +/- 10

The block holds the lead of ``link_clk_out`` over ``M`` to the same figures and
tolerances, with 5 fF on the port.

Channel ports
-------------

A transfer on a channel port takes place in every cycle in which both valid and
ready are 1 at the rising edge of ``link_clk``.

On a transmit port, ready is 1 when the ingress buffer of that channel has room.
Ready does not depend on valid in the same cycle. Once valid is 1 the data must
stay stable until the transfer. Each transmit port accepts at most one message
per cycle. Messages of one channel are delivered to the far end in the order in
which they were accepted. There is no order between channels.

On a receive port, valid and data present the head of the channel's receive
queue. The transaction layer takes the head with ready. Valid stays 1 and the
data stays stable until the transfer. Ready may depend on valid. Each receive
port delivers at most one message per cycle.

While the link domain is in reset, every ready output and every receive valid
output is 0.

PCS pins
--------

The PCS macro ``u_pcs`` (cell ``cxl_pcs``) has these pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``link_clk``
     - out
     - 1
     - link clock from the PCS PLL
   * - ``rst_n``
     - in
     - 1
     - PCS reset, low while ``link_rst_n`` is low or ``test_mode`` is 1
   * - ``link_up``
     - out
     - 1
     - the lanes are trained and beats flow
   * - ``rx_beat``, ``rx_valid``, ``rx_first``
     - out
     - 512, 1, 1
     - receive beat, its valid, first beat of a flit
   * - ``tx_beat``, ``tx_valid``, ``tx_first``
     - in
     - 512, 1, 1
     - transmit beat, its valid, first beat of a flit

A flit crosses the PCS as four beats in consecutive cycles, byte 0 in bits 7:0
of the first beat. ``rx_first`` and ``tx_first`` mark the first beat. Receive
outputs change at any time from 0 ps to 350 ps after the rising edge of the
``link_clk`` pin, so the block captures them on the falling edge. Transmit
inputs need 250 ps of setup and 30 ps of hold at the PCS pins against the same
edge.

The block drives ``tx_valid`` to 1 in every cycle in which the link domain is
out of reset, ``link_up`` is 1 and the ``LINK_CTRL.enable`` bit is 1, and it
then sends a flit every four cycles without gaps. A receive flit must arrive as
four consecutive valid beats. A beat with ``rx_first`` at 1 always starts a new
flit, and a flit that is cut short is discarded as bad. When
``LINK_CTRL.enable`` falls to 0 or ``link_up`` falls, ``tx_valid`` falls within a
few cycles and the flit in progress is cut short; the far end discards it as bad
and counts it in ``CNT_CRC_FAIL``.

Flit format
-----------

A flit is 256 bytes. Bit ``j`` of byte ``i`` is bit ``8*(i mod 64) + j`` of beat
``i div 64``.

.. list-table:: Flit layout
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - header
   * - 2 to 225
     - message slots 0 to 13, slot ``k`` at bytes ``2 + 16k`` to ``17 + 16k``
   * - 226 to 241
     - control slot
   * - 242 to 249
     - CRC-64
   * - 250 to 255
     - FEC check bytes

.. list-table:: Header (bytes 0 and 1 as a 16-bit little-endian field)
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - flit type
     - 0 idle, 1 CXL.io, 2 CXL.cache/mem, 3 init
   * - 3:2
     - ack command
     - 0 none, 1 ack, 2 nak, 3 reserved (treated as none)
   * - 13:4
     - ack sequence number
     - 0 to 1023
   * - 14
     - init seen
     - in an init flit, 1 when the sender has received an init flit since it
       last restarted; 0 in every other flit type
   * - 15
     - reserved
     - sent as 0; a set reserved bit or a seen bit in another flit type does
       not make a flit bad

.. list-table:: Control slot (bytes 226 to 241 as a 128-bit little-endian field)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - own sequence number of a payload flit, 0 in idle and init flits
   * - 37:10
     - slot codes, two bits for slot ``k`` at bits ``10 + 2k``: 0 empty, 1 CXL.io,
       2 CXL.cache, 3 CXL.mem
   * - 45:38
     - CXL.cache freed count
   * - 53:46
     - CXL.mem freed count
   * - 61:54
     - CXL.io freed count
   * - 127:62
     - reserved, sent as 0 and ignored on receipt

Slot placement
~~~~~~~~~~~~~~

A CXL.cache or CXL.mem message is 256 bits and takes the slot pair ``p`` made of
slots ``2p`` and ``2p+1`` (bytes ``2 + 32p`` to ``33 + 32p``), message bit 0 in
bit 0 of the lower slot's first byte. Both slots of a used pair carry the same
code. A CXL.io message is 128 bits and takes one slot.

Each receive queue writes one message per cycle. The message ending in beat
``b`` is written in the cycle in which that beat is corrected, so at most one
message of each channel may end in each beat. The transmitter grants at most one
message of each channel in each cycle, for the beat in which the message starts.

.. list-table:: Where messages may go
   :header-rows: 1

   * - Flit type
     - Rule
   * - CXL.cache/mem
     - Slot codes are 0, 2 or 3, and pairs are used whole. All used even pairs
       (0, 2, 4, 6) carry one channel and all used odd pairs (1, 3, 5) the
       other. The transmitter gives the even pairs to the channel that it calls
       first, and alternates the first channel between CXL.cache and CXL.mem
       from one CXL.cache/mem flit to the next, unless only one of them has a
       message and a credit at the start of the flit, counting from the channel
       that went first in the previous CXL.cache/mem flit, whichever the reason.
   * - CXL.io
     - Slot codes are 0 or 1, and only slots 0, 4, 8 and 12 may be used, one
       message ending in each beat.
   * - idle, init
     - All slot codes are 0.

Pairs end in beats 0, 1, 1, 2, 2, 3 and 3, and start in beats 0, 0, 1, 1, 2, 2
and 3. A receiver treats a flit that breaks these rules as bad. Messages of one
channel within a flit are delivered in slot order.

CRC-64
~~~~~~

The CRC protects bytes 0 to 241. It uses the polynomial
``x^64 + x^4 + x^3 + x + 1`` (0x000000000000001B), which needs about 4,900 XOR2
for a 512-bit beat update against about 18,500 for a dense polynomial, and still
detects every error of up to four bits over the whole 2,000-bit codeword
(minimum distance 5). The CRC is defined on a 256-byte stream made of 14 zero
bytes followed by bytes 0 to 241, so that its input ends on a beat boundary. The
CRC register starts at all ones and takes the stream's bits in order, byte 0 of
the stream first and bit 0 of each byte first. Each bit ``d`` updates the
register ``s`` as ``f = s[63] ^ d; s = {s[62:0], 1'b0} ^ (f ? poly : 0)``. The
register's final value is the CRC, with bit ``k`` in bit ``k mod 8`` of byte
``242 + k div 8``. There is no final inversion.

In hardware the CRC input beat ``k`` is bytes ``64k - 14`` to ``64k + 49`` of the
flit, so each update uses the last 14 bytes of the previous beat and the first 50
of the current one. Beat 0 starts with the 14 zero bytes, and beat 3 ends with
byte 241.

FEC
~~~

Byte ``i`` belongs to Reed-Solomon codeword ``c = i mod 3`` at index
``j = i div 3``. Codeword 0 has 86 bytes and codewords 1 and 2 have 85. The field
is GF(2^8) with polynomial 0x11D and alpha = 2. The byte at index ``j`` of a
codeword of ``n`` bytes is the coefficient of ``x^(n-1-j)``, so bytes 250 to 255
carry the coefficients of ``x^1`` and ``x^0`` (codeword 1 at bytes 250 and 253,
codeword 2 at 251 and 254, codeword 0 at 252 and 255). The generator is
``(x + 1)(x + alpha)``, and the two check bytes are the remainder of the
codeword's data times ``x^2`` divided by the generator.

The receiver computes for each codeword ``S0 = C(1)`` and ``S1 = C(alpha)``.

.. list-table:: Decoding a codeword
   :header-rows: 1

   * - Syndromes
     - Outcome
   * - ``S0 = 0`` and ``S1 = 0``
     - no error
   * - both nonzero and ``p = log(S1) - log(S0) mod 255`` is below ``n``
     - one byte error of value ``S0`` at the coefficient of ``x^p``, corrected
   * - otherwise
     - uncorrectable

A flit with an uncorrectable codeword is bad. Check bytes are not corrected in
the delivered data because they are not delivered. A correction counts toward
``CNT_CORRECTED`` once for each codeword corrected.

Link control
------------

Each end has two states, INIT and RUN, and a ``seen`` bit. A link reset, a fall
of ``link_up``, or ``LINK_CTRL.enable`` at 0 holds the end in INIT with
``seen`` at 0. A restart puts the end into INIT and clears its link state as
given below.

.. list-table:: Link control rules
   :header-rows: 1

   * - State
     - Good flit received
     - Action
   * - INIT
     - init, seen 0
     - set ``seen``
   * - INIT
     - init, seen 1
     - set ``seen``, enter RUN
   * - INIT
     - idle or payload, ``seen`` is 1
     - enter RUN, then treat the flit as in RUN
   * - INIT
     - idle or payload, ``seen`` is 0
     - ignore
   * - RUN
     - init, seen 0
     - the other end has restarted: restart, set ``seen``
   * - RUN
     - init, seen 1
     - ignore (an init still in flight)

In INIT an end sends only init flits, carrying its ``seen`` bit. After a link
reset, a fall of ``link_up`` or ``enable`` at 0, the end must also ignore every
flit that it receives for at least one round trip of the link (the restart
hold), because init flits with seen 1 from the far end's previous handshake may
still be in flight and would otherwise start payload against a far end that
has not restarted. The hold ends 256 ``link_clk`` cycles after the last of
these: the release of the link reset, the rise of ``link_up`` and the return of
``enable`` to 1. It covers a round trip of up to 230 cycles, from the last beat
of a flit at the transmit pins to the last beat, at the receive pins, of the
first flit that the far end sends after taking it. A flit received in the hold is
ignored whole. It sets no ``seen`` bit, its ack, nak and freed counts are not
acted on, its messages are dropped and no nak becomes due. Its corrected
codewords still count toward ``CNT_CORRECTED``. A restart caused by the far
end's init flit starts no hold.

A restart caused by the far end's init flit reaches the transmitter at the next
flit boundary. A flit that started before it is completed with command ack and the expected sequence number from
before the restart, and no message is granted into it after the restart.

In RUN an end sends payload and idle flits. A flit that fails the CRC, is uncorrectable or breaks the
placement rules is bad. In INIT a bad flit is ignored.

A restart, and the release of a link reset, set the state as follows: the next
sequence number to send is 0, the expected sequence number is 0, the replay
buffer is empty, every credit counter is 0, the last freed counts received are
0, no nak is pending, and each own freed count is set to the number of free
entries in its receive queue. The receive queues and ingress buffers keep their
contents on a restart, a fall of ``link_up`` and ``enable`` at 0. Payload flits
that were sent and not acknowledged before a restart are discarded. A restart is
the only event that loses messages.

Sequence numbers and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload flits (CXL.io and CXL.cache/mem) carry a 10-bit sequence number, which
counts up from 0 after a restart and wraps. Idle and init flits carry none and
are never stored or replayed. At most 128 payload flits are unacknowledged, and
the transmitter sends no new payload flit while 128 are.

The receiver keeps the expected sequence number ``E``. Every flit that it sends
in RUN carries ``E`` in the ack field, with command nak when a nak is due and ack
otherwise. Init flits carry command none. Both commands acknowledge every flit
before ``E``.

.. list-table:: Receiving a flit in RUN
   :header-rows: 1

   * - Flit
     - Messages
     - Ack, nak and freed counts
     - Effect on ``E`` and naks
   * - good payload, sequence ``E``
     - committed to the queues
     - acted on
     - ``E`` advances, a pending nak clears
   * - good payload, other sequence
     - dropped
     - acted on
     - a nak for ``E`` is due, unless one is pending
   * - good idle
     - none
     - acted on
     - none
   * - bad
     - dropped
     - ignored
     - a nak for ``E`` is due, unless one is pending

A good payload flit whose sequence number is one of the 512 numbers before ``E``
is a replayed duplicate: it is dropped and no nak is due. A due nak is sent once,
in the next flit that starts, and is then pending until flit ``E`` arrives good.

The transmitter keeps the oldest unacknowledged sequence number ``A`` and the
next number ``N``. An ack with number ``X`` in the window ``A < X <= N`` (modulo
1024) acknowledges the flits before ``X``. A nak with ``X`` in the window
``A <= X <= N`` acknowledges the flits before ``X`` and starts a replay from
``X`` when ``X`` is below ``N``, unless a replay that started from ``X`` is under
way. A nak for ``X = A`` therefore replays the oldest flit at once rather than
waiting for the timer. A nak with ``X = N`` names no flit and acts as an ack
only. An ack or nak outside its window is ignored.

A replay resends the stored flits from its start to ``N - 1`` in order, before
any new payload flit. A replayed flit keeps its sequence number and messages.
Its header and freed counts are rebuilt, and its CRC and FEC recomputed, when it
is sent. A nak for a later flit during a replay restarts the replay from that
flit at the next flit boundary. An ack that arrives during a replay may or may not
remove the flits that it acknowledges from the replay. The order is free,
because the receiver drops a replayed duplicate without a nak.

The replay timer counts link cycles while unacknowledged flits exist. It
restarts when ``A`` advances and when a replay starts. When it reaches
``REPLAY_TIMEOUT`` the transmitter replays from ``A``.

Credits and freed counts
~~~~~~~~~~~~~~~~~~~~~~~~

Each end holds one credit counter per channel, for the other end's receive
queue. A message is granted only while its channel's counter is above zero, and
each grant takes one credit. Every flit carries the sender's three freed counts:
the number of entries freed in each of its receive queues since its restart,
plus the free entries at the restart, modulo 256. When a good flit arrives, the
receiver adds the difference between each freed count and the last one received
(modulo 256) to its credit counter. This includes good init flits received in
INIT, and the init flit that causes a restart, whose freed counts are applied
after the restart has cleared the credits. An init flit with seen 1 received in
RUN is ignored whole, freed counts included. Credits plus occupied entries plus messages
in flight never exceed 128 per channel.

Arbitration
~~~~~~~~~~~

A new payload flit carries either CXL.io or CXL.cache/mem messages. At each flit
boundary, a protocol is eligible when it has a message in its ingress buffer and
a credit for that message's channel. With none eligible, or with 128 flits
unacknowledged, the flit is idle. With one eligible, the flit is of that
protocol. With both eligible, the protocol of the previous payload flit is kept
until it has sent ``weight + 1`` flits in a row, and the other one is then
chosen. Idle flits neither end a row nor count in it. After a restart, CXL.cache/mem goes first when both are eligible, and
CXL.cache takes the even pairs of the first CXL.cache/mem flit. The weights ``ARB_WEIGHT.io`` and ``ARB_WEIGHT.cachemem`` hold 0 to 7.
An eligible protocol therefore waits at most eight new flits, replays not
counted. A new weight takes effect at the next flit boundary after it reaches
the link domain.

Within a flit, each message is granted in the cycle before the beat in which it
starts, if its channel has a message and a credit at that time. A slot without a
granted message stays empty.

Receive queues
--------------

Each channel has a receive queue of 128 entries. Messages of a flit are written
while the flit is still being checked, and are committed only when its CRC and
sequence number are good. A flit's messages need room in the queue for every
write. A flit that finds no room is bad. A bad or dropped flit's writes are
rolled back and never reach the receive port.

Transmit and receive latency
----------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - grant of the message in the last slot to the last beat of the flit at the
       PCS pins (``tx_beat`` sampled by the PCS)
     - 6
   * - last beat at the PCS pins (``rx_beat``) to the first message of the flit at
       a receive queue's write port
     - at most 8
   * - last beat at the PCS pins to the flit's messages at the receive ports,
       queue empty and ready at 1
     - at most 12

Register ring
-------------

The ring carries 48-bit words one node to the next on ``ring_clk``.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:42
     - node number
   * - 41:40
     - kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 39:32
     - register address
   * - 31:0
     - data

The block's node number is the parameter ``RING_NODE`` (default 6'h11). A
request word addressed to it is replaced by a response with the same node number
and address, the kind plus 2, and the register's value after the access as data.
Every other word leaves on ``ring_out`` one cycle after it arrived, unchanged.
When no word leaves, ``ring_out_valid`` is 0 and ``ring_out_data`` is 0. The
ring has no flow control, so every word is answered or forwarded in one cycle. A
write to a read-only or unused address changes nothing. An unused address reads
0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43584C31
     - block identifier
   * - 0x01
     - ``LINK_CTRL``
     - RW
     - 0x00000001
     - bit 0 ``enable``
   * - 0x02
     - ``ARB_WEIGHT``
     - RW
     - 0x00000303
     - bits 2:0 ``io``, bits 10:8 ``cachemem``
   * - 0x03
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x00000400
     - bits 15:0, link cycles, values below 64 act as 64
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``link_up``, bit 1 ``run`` (RUN state), bit 2 ``replay`` and
       bit 3 ``window_full`` (bits 2 and 3 added in release 1.1)
   * - 0x08
     - ``CNT_CORRECTED``
     - RO
     - 0
     - bits 15:0, codewords corrected
   * - 0x09
     - ``CNT_CRC_FAIL``
     - RO
     - 0
     - bits 15:0, bad flits received in RUN
   * - 0x0A
     - ``CNT_NAK_SENT``
     - RO
     - 0
     - bits 15:0
   * - 0x0B
     - ``CNT_NAK_RECEIVED``
     - RO
     - 0
     - bits 15:0, naks that started a replay
   * - 0x0C
     - ``CNT_REPLAY``
     - RO
     - 0
     - bits 15:0, replays started by a nak or the timer

Unused register bits read 0. Counters saturate at 0xFFFF and are cleared by a
link reset. The RW registers live in the ring domain and reach the link domain
within 20 ``ring_clk`` cycles of the write response. A value replaced sooner may
never reach it, so hold ``LINK_CTRL.enable`` at 0 for at least 20 ``ring_clk``
cycles to restart the link. ``STATUS`` and the counters
are copied from the link domain continuously and are at most 40 ``ring_clk``
cycles old when read. Two requests to the same register in consecutive cycles
are handled in order, each seeing the result of the one before.

``STATUS.replay`` is 1 while a replay is under way, from the flit boundary at
which the first replayed flit starts to the boundary after the last one.
``STATUS.window_full`` is 1 while 128 payload flits are unacknowledged, when the
transmitter sends no new payload flit. A nak or a timeout during a replay starts
a new replay, and where the new one starts at the last flit of the old one,
``replay`` is 0 for one ``link_clk`` cycle between them. Both bits are 0 after a
link reset. One read of
``STATUS`` therefore tells a link that is replaying, or stalled on its
acknowledgement window, from one that is idle. A replay that is shorter than the
interval between two copies can be missed by every read, so count replays with
``CNT_REPLAY``, which counts every replay.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
in step with its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - Ports, once released
   * - ``link_rst_n``
     - 16 ``link_clk`` cycles (16 ns)
     - ingress buffers, receive queues, replay buffer state, link control (to
       INIT), the transmit and receive pipelines, the counters, the link-domain
       copy of the settings (to the reset values), the PCS
     - the units leave reset at the fourth rising ``link_clk`` edge after the
       release, so transmit ready is 1 from that edge and the first transfer is
       sampled at the fifth
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - ring registers (to their reset values), the ring node's register, the
       ring side of the settings handshake (the held settings word is kept, so
       the link domain never captures a mixture of old and reset values); the
       counter copy goes on being refreshed
     - the first ring word accepted is the one sampled at the fourth rising
       ``ring_clk`` edge after the release

Either figure can be one cycle later, because the release passes a two-flop
synchronizer. The reset reaches the units through the synchronizer and a
pipeline, so the units are in reset within two cycles of their clock. The
synchronizer also closes the ports directly. Every ready output and every
receive valid is 0 as soon as ``link_rst_n`` falls, and ``ring_out_valid`` as
soon as ``ring_rst_n`` falls, whether or not a clock edge follows.
``ring_out_data`` may hold the last word until the second rising ``ring_clk``
edge of the reset.

A link reset alone leaves the ring registers as they are, and the link domain
takes them up again within 20 ``ring_clk`` cycles of the release, so a setting
written before the reset is kept. A ring reset alone leaves the link running
with its settings until the reset values arrive from the ring domain, within
20 ``ring_clk`` cycles of its release. Where the two resets overlap, the link
domain holds its reset values, or the settings from before the ring reset, until
then. A read of ``STATUS`` or a counter during a link reset returns the values
from before the reset or the cleared ones, never a mixture, and the cleared ones
once the reset has lasted 40 ``ring_clk`` cycles. A ring word that arrives before the ring
node accepts words is lost. Every flit in flight in either pipeline is lost by a
link reset, and the far end recovers through the init exchange.

While ``test_mode`` is 1 the reset synchronizers are bypassed, so ``link_rst_n``
and ``ring_rst_n`` act directly.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - receive queue
     - a speculative write and a rollback in one cycle
     - the write goes to the restored write pointer
   * - receive queue
     - a write and a read of the head in one cycle
     - both happen; a message written in this cycle is not readable before it is
       committed
   * - receive queue
     - a commit and the next flit's first write in one cycle
     - both happen; the write follows the committed entries
   * - replay buffer
     - a new beat and a replay read in one cycle
     - cannot happen; during a replay no new beat is built
   * - credit counter
     - a grant and a credit return in one cycle
     - both apply
   * - ring register
     - a ring write and the settings crossing copying it
     - the crossing copies either the old or the new value whole
   * - replay
     - a nak and a timer expiry in one cycle
     - the nak wins
   * - ack field
     - a nak due and an ack in the same flit
     - the nak is sent; it also acknowledges every flit before ``E``
