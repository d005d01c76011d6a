Design review
=============

The plan was checked against the requirements before design work began
by working concrete cases through it. A second set of cases followed later,
rows 18 to 21 come from the same kind of check of the grown bank outline,
and rows 22 to 26 from the check of the plan as corrected after the first
full pass of both levels. Each row below is a fault that was shown with a
failing case, the change that answers it, and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fresh flow receives PSNs 0, 1 and 2 back to back. LOOP takes the
       previous LOOP's bitmap, which lacks HEAD's clears, so bit 0 is
       written back set and later stands for PSN 128, which is dropped as a
       duplicate in a run of more than 128 packets.
     - high
     - LOOP clears the forwarded bitmap outside the lagging head to the
       forwarded highest PSN before setting the bit. HEAD searches from the
       head of the packet ahead and clears outside the new window.
     - Murphi pipeline model. Bench ``window``: 300 back-to-back packets
       of one flow, then PSN head+128.
   * - 2
     - The tracker is full and two one-packet messages of one flow arrive
       back to back. The first sets its bit in LOOP and is refused in
       DECIDE, the second sees the bit, and the head passes a packet that
       was never written.
     - high
     - Admission is decided in LOOP from a READ lookup that counts the
       allocations of the three older packets. A refused packet never sets
       its bit.
     - Murphi pipeline model. Bench ``tracker``.
   * - 3
     - The first of 13 one-packet messages is lost. The other 12 fill the
       tracker, every resend of the first needs a new entry, and the bank
       refuses every new message.
     - high
     - One entry is kept for a packet at its flow's head.
     - Murphi message model. Bench ``tracker``.
   * - 4
     - A completion of flow F reaches the completion queue while flow G's
       earlier burst and F's own payload wait, and round robin writes the
       record first.
     - high
     - The completion travels as a marker behind the descriptor of the
       packet that completed it, is tagged with the bursts granted so far,
       and is written once that many B responses have returned.
     - Bench scoreboard in every run, with random AW, W and B delays.
   * - 5
     - An idle bank's gate opens one edge after the broadcast reaches it,
       so the header and first beat are lost.
     - high
     - The top raises the bank's wake in RX, one cycle ahead of the
       broadcast, into the bank's always-on set.
     - Bench ``wake``, on RTL and netlists.
   * - 6
     - After a hole, three back-to-back packets each NACK the hole, because
       the NACK state written in DECIDE is not forwarded.
     - medium
     - Every context field is forwarded to the stage that first reads it.
     - Murphi pipeline model. Bench ``window``: one NACK, retry count one.
   * - 7
     - A core reset in mid-burst leaves the fabric waiting for beats and a
       later B response counted against a new write.
     - medium
     - The orderly reset clears ``enable`` and waits for ``idle``. Otherwise
       ``rst_n`` is the interface reset of rx, AXI and ack, and a message
       cut by it never completes.
     - Bench ``core_reset``.
   * - 8
     - A ring-only reset while the producer index is 300 sends records to
       the reset base, and a new ring is then written from slot 300.
     - medium
     - Either reset stops the writer. Only a new ``CQ_BASE`` write starts
       it, with both indices at 0.
     - Bench ``ring_reset``.
   * - 9
     - About 1,920 return wires of three banks pass the fourth in a 20 um
       strip with about 1,000 usable tracks.
     - high
     - One shared 512-bit return bus, ORed at each bank and driven only by
       the granted bank. The strips are 30 um, and the top may route over
       the banks on M6 with repeaters in the channels.
     - Top global route: overflow and congestion map in the run record.
   * - 10
     - The always-on input registers and the gated header registers are
       clocked about 100 ps apart, against a 47 ps window for port
       registers.
     - medium
     - The always-on registers are placed at their ports and their branch
       is balanced to the gated one after the tree is built.
     - Bank sign-off, check clocks. Skew script across the hierarchy.
   * - 11
     - An outline of 127 x 191 um reaches 46% with macros and cells alone.
       Taps and hold buffers at about 1,500 macro inputs take it to about
       48%.
     - medium
     - The first outline is about 131 x 196 um, and DECIDE's budget counts
       the hold buffers.
     - Floorplan check at placement, placed timing at SS.
   * - 12
     - The bank's own drop is likely far below 1.5%, while the top carries
       four banks' current.
     - low
     - No change to the even split. The top is fed over its M7 straps and
       each bank over its M5 pins.
     - IR drop at both levels.
   * - 13
     - A flow cannot be given a start PSN or closed. After a core reset a
       sender at PSN 5000 is beyond the window for ever, one at 0x900000
       is acked as a duplicate for ever, and a dead sender keeps its
       tracker entry.
     - high
     - The ``FLOW_INIT`` register sends a command through the flow's bank
       in order with its packets. It sets head and highest PSN, clears the
       bitmap and NACK state, and frees the flow's tracker entries.
     - Bench ``core_reset``.
   * - 14
     - After a core-only reset the producer index is 0 while software's
       consumer index is still 1, so the ring looks full for ever. After a
       ring-only reset the consumer index is 0 while the writer runs, so
       unread slots are overwritten.
     - high
     - Either reset stops the writer at once and keeps its records. A new
       ``CQ_BASE`` write restarts it and sets both indices to 0.
     - Bench ``core_reset`` and ``ring_reset``.
   * - 15
     - The top's drop analysis counts 5 mW of macro power, while its grid
       carries the four banks' current.
     - medium
     - Sign-off counts each hardened bank at its own measured power in the
       top's drop analysis. The first top IR run states the power it used.
     - IR drop at the top.
   * - 16
     - A header waits behind a stalled packet. Its bank's wake was sent at
       capture, the gate closed again, and the broadcast reaches a bank
       with no clock edge.
     - high
     - The wake is a level from the header's capture in RX until the
       packet's last beat has been broadcast.
     - Bench ``wake``.
   * - 17
     - With PSNs 0 and 5 lost, PSN 1 NACKs 0 but is not acked, and once 0
       is resent the head stops at 5, which no further packet NACKs.
     - high
     - Every record acks its own PSN and NACKs the head whenever a hole
       is at the head and that head position has not been NACKed.
     - Bench ``window``.
   * - 18
     - The bank's outline grew from the plan's 131 x 196 um to
       147.312 x 220.32 um so that the routed bank meets 46%. While the
       top is placed on the floorplan abstract of the new outline, its
       timing views still come from the earlier routed bank, so the top's
       tree aims each bank's clock pin with an insertion delay measured on
       a smaller core (about 6 to 8 ps short).
     - medium
     - The top's final tree, route and sign-off use the views of the
       routed bank of the new outline, written from the same database as
       its LEF.
     - Top sign-off on the final views, flat timing across the hierarchy.
   * - 19
     - The bank's timing views are written with its 5% derates in their
       arcs, and the top's constraints derate every cell by 5% again,
       the bank included. The worst bank output (``wb_beat_data``) reads
       about 34 ps later at the top than the bank's own timing gives.
     - low
     - None. Sign-off asks for the 5% derates on every instance at the
       top, and the double count is pessimistic for setup and for hold
       alike. It is kept and stated here.
     - Top sign-off timing.
   * - 20
     - With the grown outline the payload broadcast runs from the first
       bank's payload pin to the end of the row over about 580 um, not
       560 um. Repeated wire at 0.52 to 0.76 ps/um puts the broadcast at
       349 to 470 ps with derates, against about 617 ps left to the top
       once the bank's latest register is allowed for.
     - low
     - None needed. The margin is 147 to 268 ps, and the bank's
       constraints state the longer wire.
     - Top placement and sign-off timing.
   * - 21
     - The return bus from the first bank passes three OR stages 157.68 um
       apart. Estimated at 457 to 538 ps, it fits the 717 ps that the top
       has, but with ``bus_data_q`` placed in the east region and routed
       on M4 it would fail by up to 14 ps.
     - low
     - None in the floorplan yet. The path is read in the top's placed
       and routed timing, and ``bus_data_q`` moves next to the last
       bank's OR stage if it misses.
     - Top placement and sign-off timing.
   * - 22
     - The corrected bank outline is capped at 32,000 um2 of die, which at
       the routed bank's 14,520 um2 of cells, taps and macros is about 46.3%
       utilization, while the target check failed any bank over 46.0%. A
       bank that met the cap failed the check, and one that passed it broke
       the cap once closure added hold cells.
     - medium
     - The bank is 145.584 x 218.16 um. The target check holds the final
       bank to 46% within 0.5 points (45.5% to 46.5%), and sign-off's
       die-area goal holds the cap.
     - check_targets and the bank's sign-off die-area goal on the final
       bank.
   * - 23
     - The boundary budgets gave the bank 273 ps and the top 640 ps of the
       913 ps left after the setup uncertainty, counted with ideal clocks.
       Nothing was left for the skew between a bank flip-flop and a top
       flip-flop, or for OCV on their unshared clock paths, and the top's
       worst routed path (``u_bank0/wb_beat_data[377]`` to
       ``bus_data_q[377]``) missed by 548 ps.
     - high
     - The top's side of every long port path keeps a reserve of 100 to
       160 ps for skew and OCV. The return register stands at the east end
       of the bank row and the broadcast register at mid-row, and one more
       register goes on the beat path if the path from ``u_bank0`` still
       misses.
     - Flat timing across the hierarchy (check_hierarchy_timing) and the
       top's sign-off timing.
   * - 24
     - Each bank clock pin was aimed at the top's mean arrival less the
       bank's SS insertion delay. At FF the banks came out 48 to 86 ps off
       that aim, and the top's own registers spread over 168 to 268 ps.
     - high
     - The 100 ps of skew across the hierarchy is shared out: 40 ps inside
       a bank, 20 ps for the alignment of the banks and 40 ps across the
       top's own registers. Each bank clock pin is a sink with its
       insertion delay at each corner.
     - The skew check of check_hierarchy_timing at SS and FF after every
       top tree.
   * - 25
     - One pass of ``make signoff`` must fit in 5 hours, but two
       detailed-route iterations of the top took 98 minutes and the top's
       sign-off 85 minutes, and the route had not converged.
     - medium
     - The top's detailed route must converge to no markers in about 90
       minutes from a clean strip placement. Steps that need much memory
       run one at a time under make with pinned thread counts.
     - The stage times in the record of the clean ``make signoff`` run.
   * - 26
     - Header to AW is already 11 cycles, the specification's limit. A
       closure register between ``rx_`` and ``axi_aw`` would break it
       without any functional test failing except the latency bench.
     - medium
     - No closure fix adds a stage between ``rx_`` and ``axi_aw``. A
       register on the beat bus is allowed, because AW does not wait for
       beats.
     - Bench ``wake`` after every RTL change.
