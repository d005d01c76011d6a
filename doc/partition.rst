Flow bank partition boundary
============================

The top level ``kagu_rxe`` holds four copies of the hardened flow bank
``rxe_bank`` (``u_bank0`` to ``u_bank3``). Every signal that crosses the
boundary leaves a flip-flop and enters a flip-flop on both sides, and flow
control uses credits, so no combinational path and no ready signal crosses
it. This page specifies the boundary. Both levels are built and verified
against it.

Ports of ``rxe_bank``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains
   * - ``in_wake``
     - in
     - 1
     - north
     - opens the root clock gate; high from one cycle before the first
       ``in_valid`` of a packet until its last beat
   * - ``in_valid``
     - in
     - 1
     - north
     - a beat for this bank on ``in_data``
   * - ``in_first``, ``in_last``
     - in
     - 1, 1
     - north
     - the beat is the first (header valid) or the last of its packet
   * - ``in_init``
     - in
     - 1
     - north
     - the beat is a flow-init command: ``in_header`` holds flow and start
       PSN in the header's ``flow`` and ``psn`` fields, ``in_first`` and
       ``in_last`` are high and nothing is staged
   * - ``in_header``
     - in
     - 128
     - north
     - header of the packet, valid with ``in_first``
   * - ``in_data``
     - in
     - 512
     - north
     - payload beat
   * - ``hdr_credit``
     - out
     - 1
     - north
     - one header credit returned
   * - ``beat_credit``
     - out
     - 7
     - north
     - number of staging beats returned this cycle, 0 to 64
   * - ``ack_valid``, ``ack_record``
     - out
     - 1, 64
     - north
     - one ack record (layout in the interface specification)
   * - ``ack_credit``
     - in
     - 1
     - north
     - one slot freed in the top's ack queue for this bank
   * - ``wb_req_valid``, ``wb_req``
     - out
     - 1, 72
     - south
     - one writeback request or completion marker
   * - ``wb_req_credit``
     - in
     - 1
     - south
     - one slot freed in the top's request queue for this bank
   * - ``wb_send``
     - in
     - 1
     - south
     - the bank may send one more payload beat on the return bus
   * - ``wb_beat_valid``, ``wb_beat_last``
     - out
     - 1, 1
     - south
     - a payload beat on ``wb_beat_data``; last beat of its packet
   * - ``wb_beat_data``
     - out
     - 512
     - south
     - payload beat, all zero when ``wb_beat_valid`` is low, so the top can
       OR the four banks into one bus
   * - ``stat_event``
     - out
     - 6
     - south
     - one-cycle pulses: 0 placed, 1 duplicate, 2 beyond, 3 refused by the
       tracker, 4 NACK sent, 5 completion queued
   * - ``bank_idle``
     - out
     - 1
     - south
     - nothing in the pipeline, the staging buffer, the writeback FIFO or
       the ack queue, and every credit returned
   * - ``bank_ready``
     - out
     - 1
     - south
     - the files have been cleared since the reset
   * - ``cfg_reserved``
     - in
     - 8
     - south
     - tied low at the top and not read in the base revision; carries the
       NACK distance in the NACK-distance revision

Credits
-------

After ``rst_n`` the top holds no credit for a bank. The bank clears its
context and bitmap files (128 cycles), raises ``bank_ready``, and then
returns 16 header credits (one a cycle on ``hdr_credit``) and 128 beat
credits (64 a cycle on ``beat_credit``).

The top sends a packet to a bank only while it holds one header credit and
ceil(``length``/64) beat credits for it, and spends them when the header
beat is broadcast. A flow-init command spends one header credit and no beat
credit.

The bank returns a header credit when the packet has left the pipeline, its
ack record (if any) has left the bank, and its descriptor has left the
writeback FIFO. It returns beat credits when the beats have been read for
the return bus, or skipped for a dropped packet after they were written.

The ack and request channels use credits the other way: the top's queue
for each bank starts with ``ACK_QUEUE_DEPTH`` (4) and ``REQ_QUEUE_DEPTH``
(4) free slots, which the bank counts down, and the top returns one credit
on ``ack_credit`` or ``wb_req_credit`` for each slot that it frees.

Writeback request
-----------------

.. list-table::
   :header-rows: 1

   * - Bits of ``wb_req``
     - Payload burst (bit 71 = 0)
     - Completion marker (bit 71 = 1)
   * - 57:0
     - host address bits 63:6
     - completion record bits 57:0
   * - 63:58
     - beats minus one
     - completion record bits 63:58
   * - 69:64
     - ``length`` bits 5:0 (bytes of the last beat, 0 for 64)
     - zero
   * - 70
     - set when the packet's first slot has the parity of the last slot of the
       packet placed before it (slots of dropped packets lie between)
     - zero

A bank sends its requests in the order of its packets, and a completion
marker right behind the request of the packet that completed its message.
Dropped packets send no request.

Return bus
----------

The top grants one request at a time, and a grant covers one whole burst.
For a payload burst it issues the AW requests (two where the burst crosses a
4 KB boundary) and then sends the bank one ``wb_send`` pulse for each beat,
at most one a cycle, while its W buffer has room for every beat asked for.
The bank answers each pulse with one beat, in order. A beat that is staged
when its pulse arrives leaves on ``wb_beat_valid`` exactly five cycles after
the pulse at the pins, because the bank holds a beat read early for the one
cycle that a read can wait for its half of the staging RAM. A beat that is
not yet staged leaves once it is, later than that. The slots of dropped
packets are passed over by the first read of the next placed packet, so no
read waits for them.

The top marks each pulse on time or late. A beat counts as staged when its
packet's broadcast has ended, or when the beat itself has been broadcast.
A packet still in broadcast whose header left the broadcast register less
than six cycles earlier is never the one that a request names, because a
bank takes longer than that from header to request, so only an older packet
in broadcast makes its bank's pulses late. Every pulse to a bank that still
owes a late beat is late as well. The top grants a bank only while no other
bank owes a late beat, and the completion queue only while no bank owes one.
A completion record then takes the bus slot of a pulse in its grant cycle,
seven cycles after the grant at the top's return register. Beats therefore
reach the bus in the order of their pulses, which is the AW order, and two
banks never drive it in one cycle. RTL assertions in the top check both, and
that every on-time beat arrives in its cycle, in every bench run.

A packet whose bit 70 is set starts on the half of the staging RAM that the
bank read last, so its first read can wait one cycle longer than the one
cycle that the bank absorbs. The top therefore sends its first pulse no
earlier than two cycles after the last pulse to the same bank.

A marker carries no beat: the top pushes it into the completion queue when
it reaches the head of the bank's request queue, and tags it with the number
of bursts granted until then (a burst split at 4 KB counts twice).

The W buffer holds 16 beats. A beat holds its place from its pulse until it
leaves the buffer, ten cycles at one beat a cycle (seven to the return
register, one each in the east register, the buffer and the pop), so 16
entries keep W back to back with room for one more register on the return
path and for short ``axi_wready`` stalls.

Timing budgets
--------------

Every path across the boundary runs from a flip-flop on one side to a
flip-flop on the other within one cycle, which leaves 913 ps after the 28 ps
of setup uncertainty. The bank keeps 273 ps of it on each side of its pins
(an input buffer, a short wire and the port register's setup, or the port
register's clock-to-output and an output buffer). The other 640 ps lie
outside the bank, and the bank's constraints count them from the mean clock
arrival of its own registers.

The 640 ps are not all the top's. The two flip-flops of a boundary path are
clocked by different trees, so the top keeps a reserve on its side of every
long port path for the skew between them and for the 5% OCV on their
unshared clock paths. The top's logic and wire must then fit in what is left.

.. list-table::
   :header-rows: 1

   * - Part of the reserve
     - Derivation
     - ps
   * - skew within the shares
     - 20 ps for half the spread inside a bank, 10 ps for half the alignment
       of the banks, 20 ps for half the spread of the top's own registers
     - 50
   * - skew at the hierarchy limit
     - 100 ps between any two core flip-flops of both levels
     - 100
   * - OCV at SS
     - 5% late on the launching path and 5% early on the capturing path,
       over about 570 ps of unshared clock path on each side
     - 57
   * - reserve
     - OCV with the skew within the shares, up to OCV with the skew at the
       limit
     - 107 to 157

The OCV part assumes that the two trees share their trunk down to about
570 ps of the top's latency. Each bank is fed from a net of the top's tree,
chosen so that the bank's flops meet the top's mean at both corners, and the
bank shares the top's clock path down to that net. In the tree of run
``top-09`` only the clock port was shared, and with about 1,080 ps of
latency at SS the OCV part was about 110 ps. The nets that feed the banks
in run ``top-10`` lie in the trunk from the port to the region roots and in
the region chains, 416 to 493 ps after the port at SS, which leaves about
560 to 640 ps unshared on each side of a latency of about 1,050 ps and
brings the OCV part to about 60 ps.

The top therefore designs every long port path to 480 ps at ideal clocks,
that is 640 ps less a reserve of 160 ps, and the bank's constraints keep
their 640 ps. At placement every path into or out of a bank must keep at
least 160 ps of setup slack with ideal clocks, which ``make place-top``
reports in ``reports/3_place_bank_ports.rpt``. After the tree the same paths
are timed with propagated clocks and the banks' insertion delays from their
views, and must meet the whole cycle.

.. list-table::
   :header-rows: 1

   * - Long port path
     - Top registers
     - Longest distance (um)
     - Top's budget (ps)
   * - broadcast, top to bank
     - broadcast register at mid-row in the north strip
     - 300 to the farthest bank pin
     - 480
   * - return beats, bank to top
     - return register at the east end of the row, beside ``u_bank3``
     - about 580 from ``u_bank0``, through three OR stages
     - 480
   * - requests, credits and acks
     - queues beside the arbiter and the ack merge
     - up to 600
     - 480

Hold is counted in the bank from a zero delay outside. A bank flip-flop that
is clocked late captures the top's data late, so the top's side of every path
into a bank must carry a minimum delay of its own. With the shares met, a bank
flip-flop is at most 30 ps after the top's mean (20 ps inside the bank and
10 ps of alignment) and the top's launching flip-flop at most 20 ps before
it, 50 ps apart. OCV at FF adds 5% of about 350 ps of unshared clock path on
each side, 35 ps. The hold allowance is therefore 85 ps at FF on the top's
side of every path into a bank, which the top's clock-to-output covers in
part and hold repair makes up. A path out of a bank loses hold when the bank
flip-flop is early by the same amount, so the same 85 ps apply at the top's
capturing flip-flops.

If the return path from ``u_bank0`` still misses, one more register goes on
the beat path and the W buffer is resized to the longer round trip. No
register is added between ``rx_`` and ``axi_aw``, because header to AW is
already 11 cycles.

Slew at the bank inputs
-----------------------

The bank's timing views are written by ``write_timing_model`` from the
routed bank with no driving cell on the inputs, so every input is
characterized at zero slew, and its setup and hold values are scalars. The
top's timer therefore takes no account of a slow edge at a bank pin. Inside
the bank each input reaches its first flip-flop through one input buffer
(BUFx4 or BUFx6f) or one hold cell (HB4xp67), and the delay of that cell
grows with the slew at the pin.

The growth was measured on the bank's final netlist and parasitics under the
views' constraints. The input transition was set at the ports, and the setup
slack of the worst path from each port was compared with its slack at zero
slew. Up to eight ports were taken for each kind of port and first cell (92
in all), and every timed port was measured once more at 100 ps. The table
gives the largest loss of slack in each group in ps, at SS and then at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - 10 ps
     - 20 ps
     - 30 ps
     - 60 ps
     - 100 ps
   * - ``in_data``
     - 2.9, 2.7
     - 6.0, 5.5
     - 9.1, 9.0
     - 18.8, 20.1
     - 33.8, 33.1
   * - ``in_header``
     - 3.0, 2.8
     - 6.0, 5.8
     - 9.4, 9.0
     - 18.7, 20.1
     - 33.8, 33.1
   * - ``in_valid``, ``in_first``, ``in_init``, ``in_wake``
     - 3.0, 2.8
     - 6.0, 5.8
     - 9.1, 9.0
     - 18.7, 20.0
     - 33.7, 33.0
   * - ``ack_credit``, ``wb_req_credit``, ``wb_send``, ``rst_n``
     - 2.7, 2.7
     - 5.8, 5.8
     - 9.2, 9.0
     - 18.7, 20.1
     - 33.7, 33.0
   * - ``scan_in``
     - 2.9, 3.1
     - 5.9, 6.5
     - 9.1, 10.0
     - 19.8, 21.3
     - 35.2, 33.7

The loss grows by about 0.3 ps for every ps of slew from zero upward at both
corners, so there is no slew below which the views hold exactly. The views
set ``max_transition`` to 20 ps on every input pin, which keeps the error of
the views within 6.0 ps at SS and 6.5 ps at FF. A limit of 30 ps would allow
10 ps. At SS a BUFx4f gives about 22 ps into 5.8 fF and a BUFx6f about 16
ps, so the limit can be met by a repeater close to the pin. Above 100 ps the
hold cells lose 34 ps and more. On run ``top-12``, whose bank pins saw up to
1,058 ps, the flat timing across the hierarchy found a setup miss of 315.6
ps at SS from ``scan_in[7]`` into ``u_bank0`` that the top's own timing did
not see.

``flow/views.tcl`` adds the limit to every input pin of the bank's Liberty
after ``write_timing_model`` and names it in the file's first line. The
bank's clock pin carries the same limit, which the top's clock tree meets
(about 15 ps at SS on run ``top-12``).

The top's placement, clock tree and route stages read the views through
``read_bank_view``, which stops the stage if a view limits no pin, so you
must write views from before the limit again with ``make views-bank``.
``repair_design`` alone does not meet the limit, because it judges a load's
slew by the Elmore delay of the wire and leaves out the driver's own output
slew, which at SS is most of 20 ps. After it, each of those stages gives
every bank pin still over 18 ps (the limit less the repair's 10% margin) a
BUFx6f of its own just outside the bank edge (``buffer_bank_pins``). Pins
held constant, such as ``test_mode``, are left as they are. The timing ECO
reads the same views, so its slew repair also sees the limit.

Clock gating
------------

The bank's root clock gate is open while ``in_wake``, ``in_valid``,
``wb_send``, ``ack_credit`` or ``wb_req_credit`` was high in the previous
cycle, or while the bank is in reset, is not idle or is clearing its files.
The gate stays open during reset because every gated flip-flop resets
synchronously. The flip-flops
that capture those five inputs, and the gate's enable, form the always-on set
on the ungated clock. Every other flip-flop of the bank is behind the gate.
