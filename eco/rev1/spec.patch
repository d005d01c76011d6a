--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -269,11 +269,21 @@
      - reserved
      - zero
 
-A record sets ``nack`` when, after its packet, ``head`` is before
-``highest`` (a hole exists) and ``nacked`` is clear. ``nacked`` is then set
-and ``retry`` counts up by one. ``nacked`` clears when ``head`` moves, so
-each head position is NACKed at most once, whether the packet that reveals
-the hole moved the head or not. A duplicate packet can carry the NACK too.
+A record sets ``nack`` when, after its packet, ``highest`` is at least N
+PSNs after ``head`` and ``nacked`` is clear. N is the NACK distance, 1 to 8,
+set in ``NACK_DISTANCE``. The missing PSN at ``head`` is thus NACKed only
+once it lies N PSNs behind the highest PSN received, and with N = 1 as soon
+as a hole exists. ``nacked`` is then set and ``retry`` counts up by one.
+``nacked`` clears when ``head`` moves, so each head position is NACKed at
+most once, whether the packet that reveals the hole moved the head or not. A
+duplicate packet can carry the NACK too.
+
+The rule is applied to each packet's own record, with the N that its bank
+holds when it decides the packet. A hole that is waiting when N is lowered
+is therefore NACKed by the next packet of its flow, not at the change
+itself. For example, with N = 8 and PSN 100 lost, PSNs 101 to 107 get no
+NACK, PSN 108 carries the NACK for head 100, and PSNs 109 onwards carry none
+until the head moves.
 
 Completion records
 ------------------
@@ -456,9 +466,10 @@
      - 0
    * - 0x28
      - ``NACK_DISTANCE``
-     - reserved
-     - reads 0, writes are accepted and ignored
-     - 0
+     - RW
+     - 3:0: N, the NACK distance in PSNs, 1 to 8 (other values are refused
+       with an error response)
+     - 1
    * - 0x30
      - ``FLOW_INIT``
      - RW
@@ -503,6 +514,15 @@
 and a read returns a copy at most 12 ``ring_clk`` cycles plus 8 ``clk``
 cycles old. Counters wrap.
 
+A new ``NACK_DISTANCE`` reaches the banks within 16 ``ring_clk`` cycles
+after the response to its write. Every packet whose header is accepted at
+``rx_`` 16 ``ring_clk`` cycles or more after that response is decided with
+the new N, and a packet accepted earlier may be decided with the old or the
+new N. A refused write leaves N as it was. A ring-only reset returns N to 1,
+and packets in flight when it takes effect may still be decided with the
+old N. A core-only reset keeps N, which is sent to the core with the other
+registers before ``enable`` is honoured.
+
 ``enable`` low refuses new packets at ``rx_`` from the next packet
 boundary. Packets already accepted finish. ``idle`` means that no packet is
 in a bank, no burst is open, no B response is owed, and no completion
--- a/doc/partition.rst
+++ b/doc/partition.rst
@@ -139,8 +139,9 @@
      - in
      - 8
      - south
-     - tied low at the top and not read in the base revision; carries the
-       NACK distance in the NACK-distance revision
+     - tied low at the top and not read in the base revision; in the
+       NACK-distance revision bits 3:0 carry N and bits 7:4 are low, and a
+       value of zero gives the base's test
 
 Credits
 -------
