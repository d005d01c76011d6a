--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -3,6 +3,8 @@
 PSN_MOD = 1 << 24
 PSN_HALF = 1 << 23
 WINDOW = 128
+NACK_DISTANCE_RESET = 1
+NACK_DISTANCE_MAX = 8
 TRACKER_ENTRIES = 8
 RELEASE_PACKETS = 20
 BANKS = 4
@@ -112,8 +114,10 @@
             return "beyond"
         return "window"
 
-    def hole(self):
-        return psn_after(self.highest, self.head)
+    # A hole at the head that lies at least distance PSNs behind the highest
+    def hole(self, distance=1):
+        behind = (self.highest - self.head) % PSN_MOD
+        return distance <= behind < PSN_HALF
 
 
 class Entry:
@@ -144,6 +148,9 @@
         self.time = 0
         self.release_cycles = None
 
+        # NACK distances that the bank may hold while a change is on its way
+        self.distances = (NACK_DISTANCE_RESET,)
+
     def flow(self, flow):
         if flow not in self.flows:
             self.flows[flow] = FlowState()
@@ -239,7 +246,11 @@
         return Outcome(PLACED, record, completions)
 
     def nack_check(self, state):
-        if state.hole() and not state.nacked:
+        holes = set(state.hole(distance) for distance in self.distances)
+        if len(holes) != 1:
+            raise AmbiguousCase("bank %d NACK of head %#x depends on when NACK_DISTANCE %s arrives"
+                                % (self.index, state.head, "/".join(str(value) for value in self.distances)))
+        if holes.pop() and not state.nacked:
             state.nacked = True
             state.retry = (state.retry + 1) % 256
             return True
@@ -327,12 +338,16 @@
 class Engine:
     def __init__(self):
         self.release_cycles = None
+        self.distance = NACK_DISTANCE_RESET
+        self.distances = (NACK_DISTANCE_RESET,)
         self.reset()
 
+    # A core reset keeps NACK_DISTANCE, which the ring sends again before enable
     def reset(self):
         self.banks = [Bank(index) for index in range(BANKS)]
         for bank in self.banks:
             bank.release_cycles = self.release_cycles
+            bank.distances = self.distances
         self.counts = {"placed": 0, "duplicate": 0, "beyond": 0, "refused": 0, "nack": 0, "completion": 0}
 
     def packet(self, header, spaced=False):
@@ -350,6 +365,21 @@
     def settle(self):
         for bank in self.banks:
             bank.settle()
+        self.settle_distance()
+
+    # A new NACK_DISTANCE, which packets decided before settle_distance may see or not
+    def change_distance(self, distance):
+        assert 1 <= distance <= NACK_DISTANCE_MAX
+        self.distance = distance
+        self.set_distances(tuple(sorted(set(self.distances) | {distance})))
+
+    def settle_distance(self):
+        self.set_distances((self.distance,))
+
+    def set_distances(self, distances):
+        self.distances = distances
+        for bank in self.banks:
+            bank.distances = distances
 
     def tick(self, cycles):
         for bank in self.banks:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from rxe_model import (BANKS, BEYOND, DUPLICATE, FIRST, LAST, MIDDLE, ONLY, PLACED, PSN_MOD, REFUSED,
-                       RELEASE_PACKETS, TRACKER_ENTRIES, CompletionRing, Engine, Header, bank_of, beats_of)
+from rxe_model import (BANKS, BEYOND, DUPLICATE, FIRST, LAST, MIDDLE, NACK_DISTANCE_RESET, ONLY, PLACED, PSN_MOD,
+                       REFUSED, RELEASE_PACKETS, TRACKER_ENTRIES, CompletionRing, Engine, Header, bank_of, beats_of)
 
 # Register map
 ID = 0x00
@@ -35,6 +35,9 @@
 
 MASK64 = (1 << 64) - 1
 
+# Core cycles in 16 ring_clk cycles, the time that a NACK_DISTANCE write takes to reach the banks
+DISTANCE_CYCLES = 68
+
 # Command codes read by the bench
 OP_PACKET = 0x01
 OP_WAIT = 0x02
@@ -228,14 +231,36 @@
         self.ring.clear()
 
     # A ring reset keeps the queued records. With early set, a write of CONTROL is taken at that edge after the release and lost.
+    # Packets in flight at a ring reset may still see the old NACK_DISTANCE, until the next drain
     def ring_reset(self, delay=0, length=8, early=0):
         self.command(OP_RING_RESET, (delay << 16) | (length << 48) | (early << 64))
         self.ring.stop()
+        self.engine.change_distance(NACK_DISTANCE_RESET)
 
     def both_reset(self, delay=0, core_length=32, ring_length=8):
         self.command(OP_BOTH_RESET, (delay << 16) | (core_length << 48) | (ring_length << 64))
         self.forget_flows()
         self.ring.clear()
+        self.engine.change_distance(NACK_DISTANCE_RESET)
+        self.engine.settle_distance()
+
+    # Write NACK_DISTANCE and wait until the banks hold it
+    # Packets sent before the write may be decided with either value, and the model stops where that
+    # changes a record. With filler, the write is not waited for and packets of other flows follow it
+    # at once, so the banks stay busy. They cover twice the time, because the response can come as much
+    # as 16 ring_clk cycles after the request while the consumer index is being written.
+    def nack_distance(self, distance, filler=None):
+        self.ring_write(NACK_DISTANCE, distance, nowait=filler is not None)
+        self.engine.change_distance(distance)
+        if filler is None:
+            self.wait(DISTANCE_CYCLES)
+        else:
+            cycles = 0
+            while cycles < 2 * DISTANCE_CYCLES:
+                header = filler.pop(0)
+                self.packet(header, expect=PLACED)
+                cycles += beats_of(header.length)
+        self.engine.settle_distance()
 
     def end(self):
         self.command(OP_END)
@@ -664,12 +689,114 @@
     s.send(s.message(flow_g, 2, 64), expect=PLACED)
     s.drain()
 
+    nack_distance_phases(s)
+
     s.phase("counters")
     s.check_counters()
     s.end()
     return s
 
 
+def nacks(outcomes):
+    return [(outcome.record >> 2) & 1 for outcome in outcomes]
+
+
+def expect_nacks(s, outcomes, expected):
+    found = nacks(outcomes)
+    if found != expected:
+        raise AssertionError("%s: NACKs %s, not %s" % (s.name, found, expected))
+
+
+# In-order messages that never leave a hole, two flows in bank 0 and one in each other bank
+# Ten packets a message leave the tracker room for the flows under test.
+def background(s, skip, messages):
+    flows = flows_of_bank(0, 2, skip) + [flows_of_bank(bank, 1, skip)[0] for bank in range(1, BANKS)]
+    streams = [sum((s.message(flow, 10, 64) for _ in range(messages)), []) for flow in flows]
+    return interleave(streams, s.random)
+
+
+# NACK distance 8, then changes in traffic
+def nack_distance_phases(s):
+    s.phase("nd8run")
+    s.nack_distance(8)
+
+    # Head lost, then 12 packets one behind the other: one NACK, at 8 behind
+    flow = flows_of_bank(0, 1, 80)[0]
+    s.flow_init(flow, 0x1000)
+    headers = s.message(flow, 14, 64)
+    expect_nacks(s, s.send(headers[1:13], expect=PLACED), [int(count == 8) for count in range(1, 13)])
+    s.drain()
+    expect_nacks(s, s.send(headers[:1] + headers[13:], expect=PLACED), [0, 0])
+    s.drain()
+
+    # A hole at each distance from 1 to 12, in flows of every bank
+    # Each head position is NACKed once: a duplicate and a packet further ahead add none, and the
+    # head's fill NACKs the next hole only when it in turn lies 8 behind.
+    s.phase("nd8holes")
+    flows = [flows_of_bank(distance % BANKS, 1, 81 + distance // BANKS)[0] for distance in range(1, 13)]
+    plans = []
+    for distance, flow in zip(range(1, 13), flows):
+        s.flow_init(flow, 0x2000 + 0x100 * distance)
+        plans.append((distance, s.message(flow, distance + 4, 64)))
+    expect_nacks(s, s.send([headers[distance] for distance, headers in plans], expect=PLACED),
+                 [int(distance >= 8) for distance, _ in plans])
+    expect_nacks(s, s.send([headers[distance] for distance, headers in plans], expect=DUPLICATE),
+                 [0] * len(plans))
+    expect_nacks(s, s.send([headers[distance + 1] for distance, headers in plans], expect=PLACED),
+                 [int(distance == 7) for distance, _ in plans])
+    s.drain()
+    expect_nacks(s, s.send([headers[0] for distance, headers in plans], expect=PLACED),
+                 [int(distance >= 8) for distance, _ in plans])
+    s.drain()
+    for distance, headers in plans:
+        s.send(headers[1:distance] + headers[distance + 2:], expect=PLACED)
+    s.drain()
+
+    # Distance lowered from 8 to 3 and raised again while other flows keep every bank busy
+    # A hole that waits 5 behind is NACKed by its flow's next packet after the change. The deeper queue
+    # and a host side that never stalls keep bank 0 from falling idle around a change, while a ring
+    # access holds the commands. Each change is announced to the model LEAD packets before its write,
+    # because up to QUEUE packets can still wait at rx when the write goes out.
+    s.phase("ndmid")
+    queue, lead = 48, 80
+    flow_t = flows_of_bank(0, 1, 95)[0]
+    flow_u = flows_of_bank(1, 1, 95)[0]
+    s.flow_init(flow_t, 0x3000)
+    s.flow_init(flow_u, 0x3100)
+    message_t = s.message(flow_t, 16, 64)
+    message_u = s.message(flow_u, 8, 64)
+    expect_nacks(s, s.send(message_t[1:6], expect=PLACED), [0] * 5)
+    s.drain(DRAIN_ACKS)
+
+    s.queue(queue)
+    s.axi(aw=100, w=100, bmin=0, bmax=2, ack=100)
+    traffic = background(s, 96, 10)
+    s.send(traffic[:40], expect=PLACED)
+    del traffic[:40]
+    s.engine.change_distance(3)
+    s.send(traffic[:lead], expect=PLACED)
+    del traffic[:lead]
+    s.nack_distance(3, traffic)
+    expect_nacks(s, [s.packet(message_t[6], expect=PLACED)], [1])
+    s.send(traffic[:8], expect=PLACED)
+    del traffic[:8]
+    expect_nacks(s, s.send([message_u[2], message_u[3]], expect=PLACED), [0, 1])
+
+    s.engine.change_distance(8)
+    s.send(traffic[:lead], expect=PLACED)
+    del traffic[:lead]
+    s.nack_distance(8, traffic)
+    expect_nacks(s, s.send([message_t[0]] + message_t[8:12], expect=PLACED), [0] * 5)
+    s.send(traffic, expect=PLACED)
+    expect_nacks(s, s.send(message_t[12:16], expect=PLACED), [0, 0, 0, 1])
+    s.drain()
+    s.send([message_t[7], message_u[0], message_u[1]] + message_u[4:], expect=PLACED)
+    s.drain()
+    s.queue(16)
+    s.axi(aw=90, w=90, bmin=0, bmax=12, ack=85)
+    s.nack_distance(NACK_DISTANCE_RESET)
+
+
 # Message tracker: kept entry, refusal, flow-init after a core reset
 def case_tracker():
     s = Scenario("tracker", 14)
@@ -1325,8 +1452,11 @@
     s.ring_write(CQ_SIZE, 2, error=True)
     s.ring_write(CQ_SIZE, 17, error=True)
     s.ring_read(CQ_SIZE, 6)
-    s.ring_write(NACK_DISTANCE, 5)
-    s.ring_read(NACK_DISTANCE, 0)
+    s.ring_read(NACK_DISTANCE, NACK_DISTANCE_RESET)
+    s.nack_distance(5)
+    s.ring_write(NACK_DISTANCE, 0, error=True)
+    s.ring_write(NACK_DISTANCE, 9, error=True)
+    s.ring_read(NACK_DISTANCE, 5)
     s.ring_read(CQ_BASE, RING_BASES[0])
     s.ring_read(CQ_CONSUMER, 0, 0xFFFF)
     flow = flows_of_bank(0, 1, 30)[0]
@@ -1360,12 +1490,21 @@
     s.ring_read(CQ_SIZE, 10)
     s.ring_read(CQ_BASE, 0)
     s.ring_read(CONTROL, 0)
+    s.ring_read(NACK_DISTANCE, NACK_DISTANCE_RESET)
     s.ring_poll(STATUS, 0, STATUS_ENABLED | STATUS_WRITER)
     s.hold(300)
     s.set_ring(RING_BASES[1], 6)
     s.enable()
     s.drain()
 
+    # The ring reset brought NACK_DISTANCE back to 1, so a hole one behind the highest is NACKed
+    flow = flows_of_bank(1, 1, 37)[0]
+    headers = s.message(flow, 3, 64)
+    expect_nacks(s, s.send(headers[1:2], expect=PLACED), [1])
+    s.drain()
+    s.send([headers[0], headers[2]], expect=PLACED)
+    s.drain()
+
     # Full ring at consumer 60 and producer 59 across a ring-only reset
     s.phase("full")
     s.host(auto=False)
@@ -1431,6 +1570,22 @@
         s.send(s.message(flows_of_bank(delay % 4, 1, 36)[0], 1, 64), expect=PLACED)
         s.drain()
     s.check_counters()
+
+    # A core reset keeps NACK_DISTANCE
+    s.phase("keepdist")
+    s.nack_distance(4)
+    s.core_reset(RESET_ORDERLY)
+    s.ring_poll(STATUS, 0, STATUS_CLEARING, timeout=8000)
+    s.set_ring(RING_BASES[9], 6)
+    s.enable()
+    s.ring_read(NACK_DISTANCE, 4)
+    flow = flows_of_bank(2, 1, 38)[0]
+    headers = s.message(flow, 6, 64)
+    expect_nacks(s, s.send(headers[3:6], expect=PLACED), [0, 1, 0])
+    s.drain()
+    s.send(headers[:3], expect=PLACED)
+    s.drain()
+    s.check_counters()
     s.end()
     return s
 
