--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -172,7 +172,9 @@
 Packets of different banks are independent. Their ack records may be
 interleaved in any order. Their writes are issued by one arbiter, which takes
 banks 0 to 3 and the completion queue in round robin, one burst, or both
-halves of a split burst, for each grant.
+halves of a split burst, for each grant. While the completion queue holds
+more than 192 records and requests a write, it goes first (see Write
+arbitration).
 
 Window rules
 ------------
@@ -371,6 +373,78 @@
 reset, software programs a new ring and the records go into it from slot
 0.
 
+Write arbitration
+-----------------
+
+The arbiter's sources are the four banks, each of which offers its bursts in
+packet order, and the completion queue, which offers its records in the
+order in which it took them.
+
+The completion queue requests a write while the writer runs, the host ring
+has room and its head record is eligible. A record is eligible once the B
+response of every write granted before the record entered the queue has
+returned (its fence). Those writes include every payload burst of its
+message. The queue holds a record from the cycle in which the arbiter takes
+it from its bank until its write is granted, and it holds at most 512.
+
+The arbiter normally takes its sources in round robin, in the order bank 0,
+bank 1, bank 2, bank 3 and the completion queue. After a grant to one
+source it looks first at the source that follows it, and it grants the
+first one that requests. While the completion queue holds more than 192
+records and requests a write, the arbiter grants the queue ahead of every
+bank. Such a priority grant leaves the round-robin position unchanged, so
+the banks take their turns in the same order before and after a priority
+run. The arbiter reads the count and the request one cycle before it
+grants.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Records in the queue
+     - Queue requests a write
+     - Next grant
+   * - 192 or fewer
+     - either
+     - round robin
+   * - more than 192
+     - no (head not eligible, ring full or writer stopped)
+     - round robin among the banks
+   * - more than 192
+     - yes
+     - completion queue
+
+The priority changes only the order between payload and completions, so
+these orderings still hold:
+
+- A completion record is never written before every B response of its
+  message's payload, because only an eligible head is ever granted.
+- Records are written in queue order, so completions of one flow stay in
+  message order.
+- Bursts of one bank keep packet order, and a priority run only delays
+  them.
+
+A record can be written ahead of payload bursts of other messages that
+were requested before it. Their own records still wait for their fences, so
+the host never sees a record before the data of its message. While the
+priority holds, no payload burst is granted, and once the banks' staging
+fills, the receive port backs up.
+
+The longest time that payload can wait behind the queue follows from its
+size. While no payload burst is granted, a bank can pass to the queue only
+the records that follow its last granted burst, which are the completions
+of one packet, at most ``TRACKER_ENTRIES`` (8). The queue therefore falls
+to 192 records after at most 512 + 4 x 8 - 192 = 352 priority writes, and
+the run ends earlier if the head stops being eligible or the ring fills.
+The arbiter can grant the queue at most every second cycle, so with a host
+fabric that takes every AW and W transfer at once a priority run lasts at
+most 704 cycles (663 ns) after its first grant. Backpressure on AW or W
+stretches those 352 writes over more cycles. A single bank waits longer
+only by the turns of the other sources. Because the round-robin position
+stays put, it waits for at most one burst of each other bank and one
+round-robin completion write. Each of those bursts can pass eight more
+records, so the bank waits for at most 352 + 3 x 8 + 1 = 377 completion
+writes and three bursts of other banks.
+
 Latency
 -------
 
