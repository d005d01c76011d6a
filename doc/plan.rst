Kagu-RXE design plan
====================

Kagu-RXE is the receive reassembly and writeback engine of one 400G port of
an AI NIC. A flow's packets are sprayed over many fabric paths, so they reach
the engine out of order, twice, or not at all. The engine keeps a 128-PSN
selective-ack window for each of 1,024 flows, writes the payload of every new
packet to host memory over AXI4, drops and re-acks duplicates, NACKs holes,
and writes a completion record to a host ring once a message is whole.

It is built in ASAP7 for a core clock of 1.0625 GHz (941.18 ps) as a top
level, ``kagu_rxe``, that holds four copies of one hardened partition, the
flow bank ``rxe_bank`` (``u_bank0`` to ``u_bank3``). What is seen at the
ports and registers is specified in the interface specification, and the
partition boundary in the partition specification.

Data flow
---------

Packets enter at the west edge on a 512-bit AXI4-Stream port with the header
on the first beat. The top steers each packet to the bank that owns its flow
(the 10-bit flow id folded to two bits by XOR) and broadcasts the beat bus to
all four banks with a valid for each. The bank stages the payload while its
lookup pipeline decides to place or drop the packet, then returns the placed
beats on one shared 512-bit bus along the south strip. The top arbitrates
the four banks and the completion queue and issues the AXI writes at the east
edge. Ack records leave at the north edge, packed four to a 256-bit beat.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
     - Work
   * - 1
     - top
     - RX
     - capture ``rx_*`` into the skid buffer, compute the bank, raise its
       wake
   * - 2
     - top
     - STEER
     - check the bank's credits, register the broadcast
   * - 3
     - bank
     - IN
     - capture header and first beat, start the staging write
   * - 4
     - bank
     - READ
     - read the context and bitmap files, compare the flow slot with the
       three older packets in flight
   * - 5
     - bank
     - LOOP
     - select the youngest in-flight bitmap and highest PSN, clear bits
       outside the lagging window, set the arriving bit, classify, admit to
       the tracker
   * - 6
     - bank
     - HEAD
     - find the new head, clear bits outside the new window
   * - 7
     - bank
     - DECIDE
     - write back context and bitmap, update the tracker, make the ack
       record, place or drop
   * - 8
     - bank
     - ISSUE
     - register the descriptor at the south pins
   * - 9
     - top
     - ARB
     - arbitrate, build the AXI address
   * - 10
     - top
     - AW
     - register ``axi_aw*`` at the port

Header to write request is 10 cycles and header to drop is 7, within the
limit of 11. The spare cycle is kept for a repeater register on the return
path.

The bitmap loop (LOOP) is one cycle, because back-to-back packets of one flow
must see each other. The register files capture a read at the end of READ and
a write at the end of DECIDE, so the three packets in LOOP, HEAD and the one
that has just left DECIDE are invisible to a read. They are forwarded
youngest match first, as a store buffer forwards stores to a later load
(*Load Store Execution in Processors: My Learnings*, slides "Load
Bypassing & Forwarding" and "Load Forwarding"). The
flow-slot compares are made in READ, so LOOP only selects. Each context field
is forwarded to the stage that first reads it: bitmap and highest PSN to
LOOP, head to HEAD, NACK state and retry count to DECIDE.

LOOP classifies against the lagging head, the new head of the youngest older
packet of the flow that has finished HEAD. Before it sets the arriving bit
it clears every bit outside the range from the lagging head to the forwarded
highest PSN, so that a long run of one flow never carries a bit that the head
has passed. HEAD searches from the head left by the packet directly ahead,
stops at the highest PSN plus one, and clears every bit outside the new
window before the write-back. The Murphi pipeline model checks these rules
against a reference that handles one packet at a time (see the model notes).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Contents
   * - receive and steering
     - top
     - ``rxe_rx_steer``
     - skid buffer, header decode, flow hash, wake, credits, broadcast
       register, flow-init insertion
   * - lookup pipeline
     - bank
     - ``rxe_lookup``
     - READ to ISSUE, forwarding, head search, file write-back, file
       clearing
   * - message tracker
     - bank
     - ``rxe_tracker``
     - ``TRACKER_ENTRIES`` open messages, kept entry, completion order
   * - payload staging
     - bank
     - ``rxe_staging``
     - four 64x256 RAMs as even and odd halves, one write and one read a
       cycle
   * - writeback reader
     - bank
     - ``rxe_writeback``
     - descriptor FIFO with completion markers, request sender, beat reader
   * - ack queue
     - bank
     - ``rxe_ack_queue``
     - bank ack FIFO, sent against the top's credits
   * - writeback arbiter
     - top
     - ``rxe_wb_arbiter``
     - round robin over four banks and the completion queue, 4 KB split,
       return bus, W buffer, B count
   * - completion queue
     - top
     - ``rxe_cpl_queue``
     - two 256x64 RAMs as one 512-record FIFO, B fence, host ring writer
   * - ack merge
     - top
     - ``rxe_ack_merge``
     - four records, one slot per bank, in each 256-bit beat
   * - port register pair
     - top
     - ``rxe_port_pair``
     - two slots behind each of the W, AW and ack ports; the ready input
       reaches only their valid flags and pointer copies
   * - register block
     - top
     - ``rxe_reg_ring``
     - ring node on ``ring_clk``, registers, handshakes to the core

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per bank
     - Total
     - Size (um)
   * - selective-ack bitmap, 256 flows x 128 bits
     - ``fakeregfile_128x64`` (two-port)
     - 4
     - 16
     - 8.36 x 33.6
   * - flow context, 256 flows x 64 bits
     - ``fakeregfile_128x64`` (two-port)
     - 2
     - 8
     - 8.36 x 33.6
   * - payload staging, 128 beats of 512 bits
     - ``fakeram7_64x256`` (single port)
     - 4
     - 16
     - 33.25 x 46.8
   * - completion queue, 512 records
     - ``fakeram_256x64`` (single port)
     -
     - 2
     - 16.72 x 42.0

Every macro sits behind a wrapper (``rxe_rf_128x64``, ``rxe_ram_64x256``,
``rxe_ram_256x64``) with a behavioural model of its own, because the kit
ships none that matches its views. The kit's timing views are typical only,
so every figure that rests on them is an estimate, and sign-off derates them
by 10%. Register files hold no reset value, so each bank clears its files in
128 cycles after the core reset before it returns any credit.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - period
     - 1 / 1.0625 GHz
     - 941.18 ps
   * - loop budget
     - period less 28 ps setup uncertainty
     - 913 ps
   * - peak payload rate
     - 512 bits x 1.0625 GHz
     - 544 Gbit/s
   * - port need
     - 400 Gbit/s / 1.0625 GHz
     - 377 bits a cycle, 74% of the bus
   * - staging per bank
     - 128 beats, two 64-beat packets
     - 64 KB
   * - header credits per bank
     - pipeline (IN to ISSUE, 6) plus descriptor FIFO margin
     - 16
   * - bank macros
     - 6 x 8.36 x 33.6 + 4 x 33.25 x 46.8
     - 7,910 um2
   * - bank outline
     - macros plus about 3,300 um2 of cells and taps at 46%
     - about 131 x 196 um
   * - top outline
     - 4 banks of 131 um, 3 channels of 10 um, west 15 um, east 45 um;
       196 um plus two strips of 30 um
     - about 600 x 251 um
   * - port register skew
     - 5% of the period
     - 47 ps
   * - IR drop per level
     - 3% shared evenly between two levels
     - 1.5%

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz with 28 ps setup and 8 ps hold uncertainty and
5% OCV. ``ring_clk`` runs at 250 MHz and is asynchronous to ``clk``. In scan
shift both run at 100 MHz. Every configuration field crosses from the ring
domain by a request and acknowledge handshake through two-stage
synchronizers, with the data held stable until the acknowledge returns.
Status is sent back the same way, over and over.

Each domain has its own reset synchronizer (``rxe_reset_sync``), and every
other flip-flop uses a synchronous reset, because the kit's scan flip-flops
have no asynchronous reset. ``test_mode`` bypasses the synchronizers. The
synchronized core reset reaches the top's flip-flops through one copy
register for each region of the die, so that every region leaves reset in
the same cycle, and each bank takes its region's copy through one more
register at its pins. The effect and minimum length of each reset are given
in the interface specification.

Clock gating and idle power
---------------------------

Each bank has one clock gate at the root of its tree. It covers every
flip-flop except a small always-on set: the registers that capture the wake,
the input valid and the credit inputs, and the gate's enable. The top raises
the wake one cycle ahead of the broadcast and holds it until the packet's
last beat, so the gate is open for the edge that captures the header even
when the header has waited behind a stalled packet. The top's payload,
arbiter and completion groups have no gate at the root. The payload group
has one enable for the receive side and one for the write side, at the two
ends of the die, and the ack merge at the north edge has an enable apart
from the arbiter's, so that its flag does not cross the die to the
arbiter's gates. Each enable is an OR of busy flags, which every unit loads
from its present state and its incoming valid signals, and synthesis folds it
into the load enable of every register in the group, so each register set is
gated at a leaf. A flag is up in every cycle in which its unit's registers
can change, and it may stay up for one idle cycle after. No ready input,
pop or count sum reaches a flag, because a flag loaded from the next state
put ``axi_wready`` 100 ps past the period at placement. The W, AW and ack
ports are each driven by a pair of slots (``rxe_port_pair``): a value is
loaded only into a free slot, from registered state, and the ready input
reaches only the two valid flags and the copies of the pointer that selects
the shown slot, each copy selecting 32 bits of the port. A take-or-hold
select in front of every output flip-flop put the ready's buffer tree to
about 640 loads on its path, and the AXI W and ack registers missed setup by
up to 91.8 ps after the timing ECO of run ``top-14``. A root gate spanning
the die sees its clock early by its whole gated subtree, and its enable,
gathered from across the die, missed setup by 532 ps after the first clock
tree. Nothing runs a
periodic timer, so with no traffic every gate closes and only the always-on
sets and the clock tree up to the gates toggle. Standard-cell power with clocks on and
no traffic must stay at or below 15% of the power of the sustained workload.

The always-on registers are placed at their ports, and their branch of the
tree is balanced to the gated one after the tree is built, because sign-off
holds port registers within 5% of the period of their mean clock arrival.

Scan
----

Scan uses the kit's SDFH flip-flops, swapped and stitched by the flow's own
scripts. Each bank has 8 chains. The top has 8 core chains and one chain on
``ring_clk``. Each core chain runs through one chain of each bank, linked in
the RTL, chains 0 to 3 from ``u_bank3`` to ``u_bank0`` and chains 4 to 7
from ``u_bank0`` to ``u_bank3``, and then through an eighth of the top's own
flip-flops, which the flow stitches after the last bank. Clock gates are transparent while ``scan_en`` is high,
and ``test_mode`` bypasses the reset synchronizers.

Floorplan
---------

Data enters at the west, passes down through a bank and leaves at the east.
The four banks stand in one row, 10 um apart, between a north strip and a
south strip of 30 um each. The east region (45 um) holds the arbiter, the
completion queue and the AXI registers, and the west margin (15 um) the
receive registers.

In the bank, the six register files stand in two columns of three with the
LOOP and HEAD logic between their pin faces. The four payload RAMs stack in
one column on the east edge with their pins facing west, with the staging
registers in front of them, so that column sets the bank's height. The north
edge carries the traffic with the north strip (wake, header, payload, header
credits and ack records) and the south edge the rest. Bank signals and supply
stay on M1 to M5. The top routes over the banks on M6 and M7, which also
carry its supply straps. Signals may cross the payload RAMs on M5, because
their obstructions stop at M4. The bank floorplan is derived in the bank
floorplan notes.

Every macro input needs hold buffers (the RAMs ask 50 ps at every corner),
which cost about 110 ps at the slow corner on each path into a macro, so the
flow registers every macro input and DECIDE's budget counts the buffers.

Power grid
----------

Static IR drop is held to 1.5% per rail at each level, so the two levels
together stay within 3%. The top is fed over its M7 straps, where the chip's
upper grid lands, and each bank over its M5 pins from the top's grid. The
drop analysis assumes 4 mW for each 64x256 RAM, 2 mW for each 128x64
register file and 2.5 mW for each 256x64 RAM, and the top counts each
bank's own measured power.

Threshold voltages
------------------

LVT is the first flavour for flip-flops and clock buffers. SLVT cells are
used only where timing repair needs them and must stay at or below 35% of
the cells.

Functional changes after netlist freeze
---------------------------------------

Two functional changes follow netlist freeze as ECOs on the routed database,
each at most 200 cells added or moved per level, with new flip-flops on
existing clock leaves and scan chains. Each ships as its own revision from
the frozen base, with its RTL change as a patch in ``eco/`` and its own
sign-off configuration.

- NACK distance (bank): a hole is NACKed only once ``highest`` is at least N
  ahead of ``head``, with N from 1 to 8 in the ``NACK_DISTANCE`` register,
  and N = 1 behaves as the base. The bank already has the
  ``cfg_reserved[7:0]`` input, tied low at the top and unread in the base,
  and DECIDE keeps at least 150 ps of slack for the comparator.
- Completion priority (top): the arbiter grants the completion queue first
  while it holds more than 192 records and its head record is eligible to be
  written. The base is round robin.
