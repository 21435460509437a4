--- a/tb/rae_top_tb.sv
+++ b/tb/rae_top_tb.sv
@@ -36,6 +36,7 @@
   localparam byte OP_MASTER         = 8'h12;
   localparam byte OP_PART_COUNT     = 8'h13;
   localparam byte OP_MARK_RESET     = 8'h14;
+  localparam byte OP_NOT_REPORTED   = 8'h15;
   localparam byte OP_END            = 8'hFE;
 
   localparam logic [15:0] ADDR_OVERRUN    = 16'h0005;
@@ -712,6 +713,15 @@
           fail($sformatf("PRN %0d not reported within a quarter chip of %0d in segment %0d", addr,
                          data, segment));
       end
+      OP_NOT_REPORTED: begin
+        foreach (received[n]) begin
+          int distance;
+          distance = (int'(received[n][42:31]) - int'(data) + EPOCH) % EPOCH;
+          if (int'(received[n][47:43]) + 1 == int'(addr) && (distance <= 1 || distance == EPOCH - 1))
+            fail($sformatf("PRN %0d reported within a quarter chip of %0d: %s", addr, data,
+                           record_text(received[n])));
+        end
+      end
       OP_MASTER: master_mode = int'(data);
       OP_PART_COUNT: begin
         if (part_received[addr[1:0]] < int'(data))
--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -39,6 +39,7 @@
 OP_MASTER         = 0x12
 OP_PART_COUNT     = 0x13
 OP_MARK_RESET     = 0x14
+OP_NOT_REPORTED   = 0x15
 OP_END            = 0xFE
 
 READY_LOW, READY_HIGH, READY_TOGGLE = 0, 1, 2
@@ -47,11 +48,11 @@
 TIME_WORKLOAD_START, TIME_WORKLOAD_END, TIME_IDLE_START, TIME_IDLE_END = 0, 1, 2, 3
 
 # register map
-ID, ACCEPT, REJECT, LLR, STATUS, OVERRUN, DECISIONS, RELOAD_MAX, RESULTS = range(9)
+ID, ACCEPT, REJECT, LLR, STATUS, OVERRUN, DECISIONS, RELOAD_MAX, RESULTS, DWELL_LIMIT = range(10)
 ID_VALUE = 0x52414531
-FE_LOST, SAT_OVERFLOW, BLOCK_OVERFLOW, WINDOW_DONE = 1, 2, 4, 8
+FE_LOST, SAT_OVERFLOW, BLOCK_OVERFLOW, WINDOW_DONE, TRUNCATED = 1, 2, 4, 8, 16
 SEARCHING, BUILDING = 1 << 8, 1 << 9
-STICKY = 0xF
+STICKY = 0x1F
 
 # a load is in time until sample k = 6 arrives, plus 1 for the lane load
 RELOAD_BOUND = (6 * 75000 + 4091) // 4092 + 1
@@ -189,6 +190,10 @@
             self.write(at, addr, value)
         self.segment.model.set_registers(at, registers)
 
+    def limit(self, at, registers):
+        self.write(at, DWELL_LIMIT, registers.dwell_limit)
+        self.segment.model.set_registers(at, registers)
+
     def batch(self, seed_words, send_at, last_index=None):
         """Seeds sent from the given sample indices (one for all, or one each).
 
@@ -397,10 +402,10 @@
     s = Scenario("regs", stream)
     s.op(5, OP_MASTER, data=1)
     resets = {ID: ID_VALUE, ACCEPT: 0x800, REJECT: 0x400, LLR: 0x300, STATUS: 0,
-              OVERRUN: 0, DECISIONS: 0, RELOAD_MAX: 0, RESULTS: 0}
+              OVERRUN: 0, DECISIONS: 0, RELOAD_MAX: 0, RESULTS: 0, DWELL_LIMIT: 0}
     for addr, value in resets.items():
         s.read(10, addr, value)
-    for addr in (0x0009, 0x000A, 0x000F, 0x0010, 0x0101, 0x4003, 0x8001, 0xFFFF):
+    for addr in (0x000A, 0x000B, 0x000F, 0x0010, 0x0101, 0x4003, 0x8001, 0x8009, 0xFFFF):
         s.read(10, addr, 0)
 
     # read-back, unlisted bits and ignored writes
@@ -418,22 +423,28 @@
     s.read(20, OVERRUN, 0xEDCBA987)
     s.write(20, RELOAD_MAX, 0xFF)
     s.read(20, RELOAD_MAX, 0)
+    s.write(20, DWELL_LIMIT, 0xFFFFFFFF)
+    s.read(20, DWELL_LIMIT, 0x1F)
+    s.write(20, DWELL_LIMIT, 0x0BADF00D)
+    s.read(20, DWELL_LIMIT, 0x0D)
     for addr in (ID, STATUS, DECISIONS, RESULTS):
         s.write(20, addr, 0xFFFFFFFF)
     s.read(20, ID, ID_VALUE)
     s.read(20, DECISIONS, 0)
     s.read(20, RESULTS, 0)
     s.read(20, STATUS, 0)
-    for addr in (0x0009, 0x8001, 0x8005, 0xFFFF):
+    for addr in (0x000A, 0x8001, 0x8005, 0x8009, 0xFFFF):
         s.write(20, addr, 0x0BADF00D)
         s.read(20, addr, 0)
     s.read(20, ACCEPT, 0x00FFFFFF)
     s.read(20, REJECT, 0x00A5A5A5)
     s.read(20, OVERRUN, 0xEDCBA987)
+    s.read(20, DWELL_LIMIT, 0x0D)
     s.write(30, ACCEPT, 0x800)
     s.write(30, REJECT, 0x400)
     s.write(30, LLR, 0x300)
     s.write(30, OVERRUN, 0)
+    s.write(30, DWELL_LIMIT, 0)
 
     # satellite overflow: 17 one-block seeds
     seeds = [absent_seed(1 + n, 100 * n, 0.0, 0, 0) for n in range(17)]
@@ -670,7 +681,49 @@
     return s
 
 
-SCENARIOS = (workload, idle, regs, switch, resets, phase, sweep)
+def truncate(stream):
+    """A dwell limit of 2 rejects every undecided cell of p1 at its second
+    dwell, PRN 12's true cell among them. The limit is then cleared, so p2's
+    cells pass their second dwell and PRN 24 is accepted at its third."""
+    s = Scenario("truncate", stream)
+    s.op(0, OP_LATE_LIMIT, data=900)
+    limited = engine.Registers(accept=7000, reject=0x10000, llr_offset=1200, llr_shift=0,
+                               dwell_limit=2)
+    s.thresholds(10, limited)
+    s.write(10, DWELL_LIMIT, 0xFFFFFFE2)
+    s.segment.model.set_registers(10, limited)
+    s.read(10, DWELL_LIMIT, 2)
+    seeds = [absent_seed(9, 2222, 1000.0, 3, 0), real_seed(1, 3, 0, 0), real_seed(3, 3, 0, 0),
+             absent_seed(13, 1111, -1000.0, 3, 0), absent_seed(15, 500, 0.0, 3, 0),
+             absent_seed(17, 1500, 2000.0, 3, 0), absent_seed(21, 2500, -2000.0, 3, 0),
+             absent_seed(25, 3500, 3000.0, 3, 0)]
+    window = s.batch(mark_last(seeds), 100)
+    assert len(window.blocks) == 8
+
+    # first dwells extend, below the limit
+    s.read(2 * EPOCH + 900, STATUS, SEARCHING, STICKY | SEARCHING)
+
+    # p1 rejects at the limit at 9207, then the limit is cleared before p2's second dwell
+    s.limit(9400, engine.Registers(accept=7000, reject=0x10000, llr_offset=1200, llr_shift=0))
+    s.read(9400, STATUS, TRUNCATED | SEARCHING, STICKY | SEARCHING)
+    s.read(9400, STATUS, SEARCHING, STICKY | SEARCHING)
+    s.read(9400, DWELL_LIMIT, 0)
+    s.decisions(3 * EPOCH + 200)
+
+    end = 3 * EPOCH + STAGGER * 2 + 300
+    s.end_segment(end)
+    truncated = s.segment.model.truncations
+    assert len(truncated) == 16 and {part for part, _ in truncated} == {1}, truncated
+    prn, true_phase = SATELLITES[1][:2]
+    s.op(end, OP_NOT_REPORTED, prn, true_phase)
+    assert s.truths([3]) == {2}
+    assert all(engine.unpack_result(result.record)["dwell"] == 3 for _, result in s.results())
+    s.read(end, STATUS, SEARCHING, STICKY | SEARCHING)
+    s.finish(end)
+    return s
+
+
+SCENARIOS = (workload, idle, regs, switch, resets, phase, sweep, truncate)
 
 # runs with a stream of their own
 OWN_STREAMS = {"sweep": SWEEP_SATELLITES}
--- a/model/rae_engine.py
+++ b/model/rae_engine.py
@@ -33,13 +33,14 @@
 
 
 class Registers:
-    """Search thresholds as held in ACCEPT, REJECT and LLR."""
+    """Search thresholds as held in ACCEPT, REJECT, LLR and DWELL_LIMIT."""
 
-    def __init__(self, accept=0x800, reject=0x400, llr_offset=0x300, llr_shift=0):
+    def __init__(self, accept=0x800, reject=0x400, llr_offset=0x300, llr_shift=0, dwell_limit=0):
         self.accept = accept & 0xFFFFFF
         self.reject = reject & 0xFFFFFF
         self.llr_offset = llr_offset & 0x1FFFF
         self.llr_shift = llr_shift & 7
+        self.dwell_limit = dwell_limit & 0x1F
 
     def words(self):
         return {1: self.accept, 2: self.reject,
@@ -303,6 +304,7 @@
             part.generation = generation
         self.batches = []
         self.results = []
+        self.truncations = []
         self.decisions = {}
         self.done_at = None
         self.decided_to = -1
@@ -406,6 +408,9 @@
             state = ACCEPTED
         elif llr_sum <= -registers.reject:
             state = REJECTED
+        elif registers.dwell_limit and dwell >= registers.dwell_limit:
+            state = REJECTED
+            self.truncations.append((part.number, start))
         part.bank[address] = (state, dwell, llr_sum)
         if state == ACCEPTED:
             record = result_record(block, tap, dwell, part.generation)
