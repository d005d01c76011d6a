Kagu-RXE interface specification
================================

Kagu-RXE receives the packets of one 400G port after the parser, keeps a
128-PSN selective-ack window for each of 1,024 flows, writes the payload of
every new packet to host memory over AXI4, acks and NACKs each flow to the
transmit engine, and writes a completion record to a host ring once every
packet of a message has been written. This document specifies what is seen
at the ports and in the registers. You can verify the design from it alone.

The core clock ``clk`` runs at 1.0625 GHz. The register ring runs on
``ring_clk`` (250 MHz), which is asynchronous to ``clk``.

Top-level ports
---------------

Every port is synchronous to ``clk`` except the ``ring_`` ports, which are
synchronous to ``ring_clk``, and the two resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core and interface reset, active low, asynchronous to both clocks
   * - ``ring_clk``
     - in
     - 1
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake of the receive port
   * - ``rx_tdata``
     - in
     - 512
     - payload beat, byte 0 in bits 7:0
   * - ``rx_tkeep``
     - in
     - 64
     - not used: the header's length gives the valid bytes
   * - ``rx_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``rx_tuser``
     - in
     - 128
     - packet header, read on the first beat only
   * - ``axi_awaddr``
     - out
     - 64
     - write address, always 64-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - beats minus one, at most 63
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - AW handshake
   * - ``axi_wdata``
     - out
     - 512
     - write data
   * - ``axi_wstrb``
     - out
     - 64
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - W handshake
   * - ``axi_bresp``
     - in
     - 2
     - write response, OKAY or an error
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - B handshake
   * - ``ack_data``
     - out
     - 256
     - four ack records, one slot for each flow bank
   * - ``ack_valid``, ``ack_ready``
     - out, in
     - 1, 1
     - ack channel handshake
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (held low in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

The AXI4 master uses one ID, INCR bursts and 64-byte beats. Its AWID, AWSIZE
(6), AWBURST (INCR), AWCACHE and AWPROT are constants and have no ports. Tie
them at integration. BID is not needed, because every response belongs to the
oldest open burst.

Packet header
-------------

The header is ``rx_tuser`` on the first beat of a packet. Bits that the table
does not name must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 first, 1 middle, 2 last, 3 only packet of a message
   * - 11:2
     - ``flow``
     - flow id, 0 to 1023
   * - 35:12
     - ``psn``
     - packet sequence number, modulo 2\ :sup:`24`
   * - 51:36
     - ``message``
     - message number of the flow
   * - 64:52
     - ``length``
     - payload bytes, 1 to 4096
   * - 122:65
     - ``address``
     - host address bits 63:6 of the payload (64-byte aligned)

A packet has exactly ceil(``length``/64) beats, the last with ``rx_tlast``.
The header beat is the first payload beat. ``rx_tkeep`` is ignored. A packet
whose beat count differs from its length is outside this specification: the
engine stays in step with ``rx_tlast``, but the payload it writes is then
undefined.

Flow banks
----------

A flow belongs to bank ``b = f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8]``
and to slot ``f[9:2]`` inside it. Each bank handles its 256 flows
independently, and packets of one flow are processed in arrival order.
Packets of different banks are independent. Their ack records may be
interleaved in any order. Their writes are issued by one arbiter, which takes
banks 0 to 3 and the completion queue in round robin, one burst, or both
halves of a split burst, for each grant.

Window rules
------------

PSN arithmetic is modulo 2\ :sup:`24`. For two PSNs, ``a`` is after ``b``
when ``(a - b) mod 2^24`` lies in 1 to 2\ :sup:`23` - 1. Each flow has:

- ``head``: the first PSN not yet received. Every PSN before it has been
  received.
- ``highest``: the highest PSN received, or ``head - 1`` if none beyond the
  head has been received.
- a bitmap of the PSNs from ``head`` to ``head + 127`` that have been
  received.
- ``nacked``: set when a NACK has been sent for the current ``head``.
- ``retry``: an 8-bit count of NACKs sent, which wraps.

After the core reset and after a flow-init command for the flow (see
``FLOW_INIT``), ``head`` is the start PSN (0 after reset), ``highest`` is
``head - 1``, the bitmap is clear, ``nacked`` is clear and ``retry`` is 0.

A packet with PSN ``p`` is classified against the flow's state as it stands
after every earlier packet of the flow:

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Outcome
   * - old
     - ``(p - head) mod 2^24`` is 2\ :sup:`23` or more
     - duplicate: dropped, acked
   * - duplicate
     - ``p - head < 128`` and ``p`` was received
     - duplicate: dropped, acked
   * - new
     - ``p - head < 128`` and ``p`` was not received
     - placed, acked, unless the message tracker refuses it
   * - beyond
     - ``p - head`` from 128 to 2\ :sup:`23` - 1
     - dropped, no record, counted

Note that the engine may classify against a head that lags the true head by
one packet of the same flow. This can happen only to a packet whose header
beat directly follows on ``rx_`` a one-beat packet of its flow, with no other
beat between them. A packet between the lagging and the true head is a
duplicate in both cases, so the outcome is the same. A packet from the
lagging head + 128 up to the true head + 127 is dropped as beyond (for
example PSN 0 then PSN 128 back to back on a fresh flow). A sender that keeps
at most 128 PSNs outstanding never sends one.

A placed packet sets its bit and moves ``highest`` to ``p`` if ``p`` is after
it. ``head`` then moves to the first PSN not received, and it never passes
``highest + 1``.

Ack records
-----------

Each packet that is placed or dropped as a duplicate produces exactly one
record. A packet dropped as beyond, or refused by the tracker, produces
none. Each bank has one 64-bit slot of ``ack_data``: slot ``b`` is bits
``64*b+63:64*b``. A beat of ``ack_data`` carries up to four records, and a
slot whose ``valid`` bit is 0 carries none. Records of one bank leave in
the order of their packets.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - the slot holds a record
   * - 1
     - ``sack``
     - ``psn`` was received (placed now, or a duplicate)
   * - 2
     - ``nack``
     - ``head`` is missing and is asked for again
   * - 3
     - ``duplicate``
     - the packet was a duplicate and was dropped
   * - 13:4
     - ``flow``
     - flow id
   * - 37:14
     - ``psn``
     - the packet's PSN
   * - 61:38
     - ``head``
     - cumulative ack: every PSN before ``head`` was received
   * - 63:62
     - reserved
     - zero

A record sets ``nack`` when, after its packet, ``head`` is before
``highest`` (a hole exists) and ``nacked`` is clear. ``nacked`` is then set
and ``retry`` counts up by one. ``nacked`` clears when ``head`` moves, so
each head position is NACKed at most once, whether the packet that reveals
the hole moved the head or not. A duplicate packet can carry the NACK too.

Completion records
------------------

A message is complete when ``head`` passes the PSN of its packet with opcode
``last`` or ``only``. The completion record is written to the host ring
after every payload write of the message has received its B response.
Completions of one flow are written in message order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``flow``
     - flow id
   * - 25:10
     - ``message``
     - message number
   * - 39:26
     - ``packets``
     - packets placed for the message, modulo 2\ :sup:`14`
   * - 63:40
     - ``bytes``
     - payload bytes placed for the message, modulo 2\ :sup:`24`

Message tracker
---------------

Each bank tracks at most ``TRACKER_ENTRIES`` (8) open messages. A packet
that is classified as new and whose message has no entry needs a new one.
One entry is kept for a packet whose PSN equals its flow's ``head``, or
directly follows a packet of the flow that was placed at the head. Any
other packet that needs a new entry while the free entries are the kept one
or none is refused: it is dropped without a record, sets no bit and is
counted. The sender resends it after its own timeout. A flow-init command
frees every open entry of its flow, and their messages never complete.
Messages of the flow that completed before the command still get their
records.

An entry is freed once its completion record has been queued behind the
completing packet's descriptor, at least four cycles after that packet and
later while the writeback queue is full. Whether a packet that needs a new
entry near a full tracker is placed or refused therefore depends on that
timing, and either outcome is correct: a refused packet is resent.

The kept entry is granted against the same lagging head as the window
rules. A packet exactly at the new head that needs the kept entry can
therefore be refused if its header beat directly follows on ``rx_`` a
one-beat packet of its flow that moved the head by more than one PSN. Its
resend is admitted.

AXI4 writes
-----------

A placed packet is written as one burst, or as two where it crosses a 4 KB
boundary. Every beat of the packet is written with all strobes set except the
last, whose strobes cover ``length mod 64`` bytes (all 64 where that is 0).
A completion record is a burst of one beat to the 64-byte line that holds
``base + 8 * producer``. The record sits in the eight byte lanes of its slot,
and only their strobes are set. Bursts of one bank are issued in the order
of their packets. The W beats follow the AW order, as AXI4 requires, and
AW may lead W by any number of bursts.

Completion ring
---------------

The host ring has ``2^CQ_SIZE`` slots of 8 bytes at ``CQ_BASE``. The engine
writes slot ``producer`` and then increments it modulo the size. It holds at
most ``size - 1`` records, so it writes only while
``(producer + 1) mod size`` differs from ``CQ_CONSUMER``. Both ``producer``
and the count of completion records written step when a record's write is
granted, before its AW handshake, so they can lead the AW handshakes by up
to six records. Up to 512 records wait inside the engine. When those are
full as well, writes of payload stop behind the next completion, and the
receive port backs up.

The writer runs only once ``CQ_BASE`` has been written. A write of
``CQ_BASE`` stops the writer after the records that it has already issued to
the old ring (up to six while AW is stalled), waits until no completion
write is open, then takes ``CQ_BASE`` and ``CQ_SIZE``, sets ``producer`` to 0
and starts the writer again. The same write sets ``CQ_CONSUMER`` to 0 for
the new ring. A reset of either domain stops the writer at once
(a record already on the bus finishes), and only a new write of ``CQ_BASE``
starts it. Every write of ``CQ_BASE`` that gets an OK response takes
effect. Writes that follow each other closely leave the writer on the last
one's ring, and a write that the core has not taken when its reset begins
starts the writer once that reset has ended. A ring-only reset keeps the
queued records. A core reset clears the queue with the rest of the core, so
a record that waits for room in the host ring at that moment is lost, as
the messages cut by the reset are. The
indices therefore never disagree with the ring that software sees: after a
reset, software programs a new ring and the records go into it from slot
0.

Latency
-------

Without contention, the AW request of a placed packet's first burst leaves
at most 11 cycles after its header beat is accepted on ``rx_``. The
duplicate decision is made 7 cycles after the header beat is accepted.

Register ring
-------------

Every frame on the ring is two consecutive words with ``ring_in_valid``
high: a command word and a data word. Kagu-RXE is node ``RING_NODE``
(parameter, 8'h10). It passes every other frame on unchanged, 2
``ring_clk`` cycles later. It replaces a request to itself with the
response, in the same 2 cycles. A word that is not part of such a pair is
dropped, and the node neither passes it on nor acts on it. This covers a
command word whose data word does not follow in the next cycle, and a data
word whose command word was lost in a ring reset.

.. list-table::
   :header-rows: 1

   * - Bits of the command word
     - Field
   * - 63:62
     - kind: 1 read request, 2 write request, 3 response, 0 passed on
   * - 61
     - error (responses)
   * - 55:48
     - node
   * - 47:32
     - tag, returned in the response
   * - 15:0
     - byte address, a multiple of 8

A response is the request's command word with kind 3 and bit 61 set on an
error, and its other bits returned unchanged. A request's bits that the
table does not name are ignored. A write request's data word holds the data.
A response's data word holds the read data, or zero for a write. A request
to an address that the map lacks, a write to a read-only register, and a
read of a core register while the core is in reset or has not yet reported
its status since the reset get an error response. The core reports its
status at most 4 ``ring_clk`` cycles plus 6 ``clk`` cycles after ``rst_n``
rises, and at most 8 ``ring_clk`` cycles plus 4 ``clk`` cycles after
``ring_rst_n`` rises.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - 64'h4B41_4755_5258_0001
     - 
   * - 0x08
     - ``CONTROL``
     - RW
     - 0: ``enable``
     - 0
   * - 0x10
     - ``CQ_BASE``
     - RW
     - 63:3: ring base (bits 2:0 read 0)
     - 0
   * - 0x18
     - ``CQ_SIZE``
     - RW
     - 4:0: log2 of the slots, 3 to 16 (other values of 4:0 are refused with
       an error response, and bits 63:5 are ignored)
     - 10
   * - 0x20
     - ``CQ_CONSUMER``
     - RW
     - 15:0: consumer index
     - 0
   * - 0x28
     - ``NACK_DISTANCE``
     - reserved
     - reads 0, writes are accepted and ignored
     - 0
   * - 0x30
     - ``FLOW_INIT``
     - RW
     - write: 9:0 ``flow``, 39:16 start PSN. Read: 63 ``busy``, 39:0 as
       written. A write while ``busy`` gets an error response.
     - 0
   * - 0x38
     - ``STATUS``
     - RO, core
     - 0 ``idle``, 1 ``clearing``, 2 ``writer_running``, 3 ``enabled``,
       47:32 ``producer``
     - 
   * - 0x40
     - ``COUNT_PLACED``
     - RO, core
     - 31:0 placed packets, 63:32 duplicates
     - 0
   * - 0x48
     - ``COUNT_DROPPED``
     - RO, core
     - 31:0 beyond the window, 63:32 refused by the tracker
     - 0
   * - 0x50
     - ``COUNT_ACKED``
     - RO, core
     - 31:0 NACKs sent, 63:32 completion records written (see Completion
       ring)
     - 0
   * - 0x58
     - ``COUNT_ERRORS``
     - RO, core
     - 31:0 B responses other than OKAY
     - 0

A write ignores the bits that its register's fields do not name, and a read
returns them as 0.

The ring registers hold the configuration. Each change is carried to the core
domain by a handshake, and a write takes effect in the core at most 8
``ring_clk`` cycles plus 12 ``clk`` cycles after its response. The core
registers are a copy that the core sends to the ring domain over and over,
and a read returns a copy at most 12 ``ring_clk`` cycles plus 8 ``clk``
cycles old. Counters wrap.

``enable`` low refuses new packets at ``rx_`` from the next packet
boundary. Packets already accepted finish. ``idle`` means that no packet is
in a bank, no burst is open, no B response is owed, and no completion
record is queued or being written. Note that ``idle`` therefore waits for
the host to make room for every queued record. ``clearing`` means that the banks are clearing their files after the
core reset.

``FLOW_INIT`` sets a flow's window to a start PSN, as described under Window
rules. The command passes through the flow's bank in order with the packets
of that flow, so a packet whose header beat is accepted at ``rx_`` before the
command takes effect is processed first. ``busy`` clears once the bank has
taken the command. A command still busy when the core is reset is carried
out after the banks have cleared their files, and ``busy`` clears then.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 33 ``clk`` cycles
     - Resets the core domain and the ``rx_``, ``axi_`` and ``ack_``
       interfaces, shared with their peers as ARESETn is. The reset passes
       three synchronizer stages and one distribution register before it
       reaches the top's flip-flops, so it takes effect at the fifth ``clk``
       edge after ``rst_n`` falls and ends at the fifth edge after it rises.
       ``rx_tready``, ``axi_awvalid``, ``axi_wvalid`` and ``ack_valid`` are
       low from the fifth edge after ``rst_n`` falls until the banks have
       cleared their files (128 cycles after the reset ends). The minimum
       length counts those five edges, so that the four outputs are low for
       at least 28 cycles before the peers leave the reset.
       Messages cut by the reset never complete. The ring registers keep
       their values and are sent to the core again, but ``enable`` is
       honoured only after that.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - Returns every register to its reset value. ``enable`` falls, so new
       packets are refused and accepted ones finish. The completion writer
       stops after its current record and keeps its queued records. The
       reset takes effect at the fourth ``ring_clk`` edge after
       ``ring_rst_n`` falls and ends at the fourth edge after it rises.
       ``ring_out_valid`` is low from the fourth edge after the fall, and a
       frame whose command word arrives before the fourth edge after the
       rise is lost whole, with its data word. A frame whose command word
       leaves at the third edge after the fall loses its data word, and the
       next node drops the command word. The ring master must therefore
       start its first frame
       at the fourth ``ring_clk`` cycle after ``ring_rst_n`` rises or
       later.
   * - both
     - both lengths
     - both effects

The orderly way to reset the core alone is to clear ``enable``, wait for
``idle``, and then reset it. Either reset may start in any cycle. While
``rst_n`` is low, a ring read of a core register gets an error response
within 4 ``ring_clk`` cycles.
