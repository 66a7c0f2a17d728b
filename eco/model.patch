diff -ruN a/model/kirton_rce.py b/model/kirton_rce.py
--- a/model/kirton_rce.py
+++ b/model/kirton_rce.py
@@ -53,9 +53,10 @@
 
 CORRECTED_MAX = 1023
 SWAPS_MAX     = 65535
+WAIT_LIMIT    = 4095
 
 ID_MAGIC   = 0x5243
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 
 OKAY  = 0
 ERROR = 1
@@ -513,11 +514,12 @@
     CPL_MOVED_LO = 0x048
     CPL_MOVED_HI = 0x04C
     CPL_POP      = 0x050
+    IRQ_HOLDOFF  = 0x054
 
 
 # Writable field masks
 RW_MASKS = {
-    Reg.CTRL:         0x3,
+    Reg.CTRL:         0x1F03,
     Reg.ARENA_BASE:   0xF,
     Reg.DESC_SRC_LO:  0xFFFFFFFF,
     Reg.DESC_SRC_HI:  0x3,
@@ -525,6 +527,7 @@
     Reg.DESC_DST_HI:  0x3,
     Reg.DESC_HEAD_LO: 0xFFFFFFFF,
     Reg.DESC_HEAD_HI: 0xF,
+    Reg.IRQ_HOLDOFF:  0xFFF,
 }
 
 READ_ONLY = {
@@ -534,8 +537,10 @@
 
 WRITE_ONLY = {Reg.DESC_PUSH, Reg.CPL_POP}
 
-CTRL_ENABLE     = 0x1
-CTRL_IRQ_ENABLE = 0x2
+CTRL_ENABLE        = 0x1
+CTRL_IRQ_ENABLE    = 0x2
+CTRL_THRESHOLD_LSB = 8
+CTRL_THRESHOLD     = 0x1F << CTRL_THRESHOLD_LSB
 
 STATUS_IDLE       = 0x001
 STATUS_CORE_RESET = 0x002
@@ -596,6 +601,7 @@
         self.registers = {register: 0 for register in RW_MASKS}
         self.enable_low_since = self.fabric_cycle
         self.descriptor_fifo = deque()
+        self.wait_count = 0
 
     def _reset_core_state(self) -> None:
         self.entries = [None] * self.tracker_depth
@@ -626,8 +632,17 @@
             while self._fabric_residue >= FABRIC_PER_CORE_DEN:
                 self._fabric_residue -= FABRIC_PER_CORE_DEN
                 self.fabric_cycle += 1
+                self._fabric_edge()
             self._core_cycle()
 
+    # The wait count follows CPL_VALID of the cycle before the edge, so a
+    # record written since the last edge starts its wait at 0.
+    def _fabric_edge(self) -> None:
+        if self.fabric_reset_asserted or not self.completion_fifo:
+            self.wait_count = 0
+        else:
+            self.wait_count = min(self.wait_count + 1, WAIT_LIMIT)
+
     def enable_settled(self) -> bool:
         return (
             not self.registers[Reg.CTRL] & CTRL_ENABLE
@@ -660,10 +675,20 @@
         value |= len(self.completion_fifo) << 4
         return value
 
+    def irq_threshold(self) -> int:
+        return (self.registers[Reg.CTRL] & CTRL_THRESHOLD) >> CTRL_THRESHOLD_LSB
+
+    def irq_holdoff(self) -> int:
+        return self.registers[Reg.IRQ_HOLDOFF]
+
     def irq(self) -> bool:
+        """Level that irq takes at the next clk_fabric edge."""
         if self.fabric_reset_asserted:
             return False
-        return bool(self.registers[Reg.CTRL] & CTRL_IRQ_ENABLE) and bool(self.completion_fifo)
+        if not self.registers[Reg.CTRL] & CTRL_IRQ_ENABLE or not self.completion_fifo:
+            return False
+        return (len(self.completion_fifo) >= self.irq_threshold()
+                or self.wait_count >= self.irq_holdoff())
 
     # ------------------------------------------------------------------------
     # AHB-Lite slave
@@ -708,6 +733,7 @@
             if not self.completion_fifo:
                 return ERROR
             record = self.completion_fifo.popleft()
+            self.wait_count = 0
             self._log("pop", record=record)
             return OKAY
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,8 +15,8 @@
 
 from model import kirton_rce as model  # noqa: E402
 from model.kirton_rce import (  # noqa: E402
-    CORE_RESET_MIN_CORE, DATA_COLUMNS, DESC_FIFO_DEPTH, ERROR, LOOKUP_LATENCY,
-    MOVED_LAG, OKAY, ORDER_GUARD, ORDER_LAG, RETIRE_GUARD,
+    CORE_RESET_MIN_CORE, CPL_FIFO_DEPTH, DATA_COLUMNS, DESC_FIFO_DEPTH, ERROR,
+    LOOKUP_LATENCY, MOVED_LAG, OKAY, ORDER_GUARD, ORDER_LAG, RETIRE_GUARD, WAIT_LIMIT,
     CompletionRecord, Decode, Flag, Kind, KirtonRce, LineState, Opcode, Phase,
     ProtocolError, Reg, chunk_line_address, decode_chunk, encode_chunk,
     encode_words, line_address, line_state_at, lookup_answer, pack_beat,
@@ -474,13 +474,13 @@
 def test_register_access_rules():
     bench = Bench(tracker_depth=10)
     rce = bench.rce
-    assert rce.ahb_read(Reg.ID) == (OKAY, 0x5243_01_0A)
+    assert rce.ahb_read(Reg.ID) == (OKAY, 0x5243_02_0A)
 
     # Illegal accesses
     assert rce.ahb_read(0x002) == (ERROR, 0)
     assert rce.ahb_read(Reg.CTRL, size=1) == (ERROR, 0)
     assert rce.ahb_write(0x02C, 1) == ERROR
-    assert rce.ahb_read(0x054) == (ERROR, 0)
+    assert rce.ahb_read(0x058) == (ERROR, 0)
     assert rce.ahb_read(0xFFC) == (ERROR, 0)
     assert rce.ahb_write(Reg.CPL_POP, 0) == ERROR
     assert rce.ahb_write(Reg.DESC_PUSH, 3) == ERROR
@@ -488,7 +488,7 @@
 
     # Read-only and write-only registers
     assert rce.ahb_write(Reg.ID, 0) == OKAY
-    assert bench.read(Reg.ID) == 0x5243_01_0A
+    assert bench.read(Reg.ID) == 0x5243_02_0A
     assert rce.ahb_write(Reg.STATUS, ALL_LINES & 0xFFFFFFFF) == OKAY
     assert bench.read(Reg.DESC_PUSH) == 0
     assert bench.read(Reg.CPL_POP) == 0
@@ -500,7 +500,7 @@
     bench.write(Reg.DESC_HEAD_HI, 0xFFFFFFFF)
     assert bench.read(Reg.DESC_HEAD_HI) == 0xF
     bench.write(Reg.CTRL, 0xFFFFFFFC)
-    assert bench.read(Reg.CTRL) == 0
+    assert bench.read(Reg.CTRL) == 0x1F00
 
     # Descriptor FIFO depth, staging kept
     bench.post_move(FRAME_A, FRAME_B, head=0x9_0000_0001)
@@ -1148,3 +1148,208 @@
     bench.wait_records(1)
     assert bench.pop().flags == Flag.NONE
     assert rce.stray_responses == 0
+
+
+# ============================================================================
+# Completion interrupt
+# ============================================================================
+
+def irq_fields(bench, threshold, holdoff, irq_enable=True):
+    bench.write(Reg.IRQ_HOLDOFF, holdoff)
+    bench.write(Reg.CTRL, 0x1 | (0x2 if irq_enable else 0) | (threshold << 8))
+
+
+def post_records(bench, count, first=0x1000):
+    for k in range(count):
+        while len(bench.rce.descriptor_fifo) >= DESC_FIFO_DEPTH:
+            bench.step()
+        bench.post_move(first + k, first + k)
+
+
+def run_fabric(bench, cycles):
+    end = bench.rce.fabric_cycle + cycles
+    bench.run_until(lambda: bench.rce.fabric_cycle >= end)
+
+
+def test_irq_holdoff_register_and_threshold_field():
+    bench = Bench(tracker_depth=6)
+    rce = bench.rce
+    assert bench.read(Reg.ID) == 0x5243_02_06
+    assert bench.read(Reg.IRQ_HOLDOFF) == 0
+    bench.write(Reg.IRQ_HOLDOFF, 0xFFFFFFFF)
+    assert bench.read(Reg.IRQ_HOLDOFF) == 0xFFF
+    bench.write(Reg.IRQ_HOLDOFF, 0xA5C3_5A3C)
+    assert bench.read(Reg.IRQ_HOLDOFF) == 0xA3C
+    assert rce.ahb_read(Reg.IRQ_HOLDOFF, size=1) == (ERROR, 0)
+    assert rce.ahb_write(Reg.IRQ_HOLDOFF, 0x5, size=0) == ERROR
+    assert rce.ahb_write(Reg.IRQ_HOLDOFF + 2, 0x5) == ERROR
+    assert bench.read(Reg.IRQ_HOLDOFF) == 0xA3C
+
+    bench.write(Reg.CTRL, 0xFFFF_F5FE)
+    assert bench.read(Reg.CTRL) == 0x1502
+    assert rce.irq_threshold() == 0x15
+    assert rce.irq_holdoff() == 0xA3C
+
+
+def test_zero_fields_give_the_release_1_1_irq():
+    for threshold, holdoff in ((0, 0), (0, 500), (1, 500), (31, 0)):
+        bench = Bench()
+        irq_fields(bench, threshold, holdoff)
+        post_records(bench, 1)
+        bench.wait_records(1)
+        assert bench.rce.irq(), (threshold, holdoff)
+        bench.write(Reg.CTRL, 0x1 | (threshold << 8))
+        assert not bench.rce.irq()
+        bench.write(Reg.CTRL, 0x3 | (threshold << 8))
+        bench.pop()
+        assert not bench.rce.irq()
+
+
+def test_threshold_counts_records():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 3, WAIT_LIMIT)
+    post_records(bench, 2)
+    bench.wait_records(2)
+    run_fabric(bench, 50)
+    assert not rce.irq()
+    post_records(bench, 1, first=0x2000)
+    bench.wait_records(3)
+    assert rce.irq()
+    bench.pop()
+    assert not rce.irq()
+
+    # Threshold 16: only a full completion FIFO reaches it
+    irq_fields(bench, 16, WAIT_LIMIT)
+    post_records(bench, 14, first=0x3000)
+    bench.wait_records(16)
+    assert bench.record_count() == CPL_FIFO_DEPTH
+    assert rce.irq()
+    bench.pop()
+    assert not rce.irq()
+
+
+def test_holdoff_counts_fabric_cycles_from_the_record():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 31, 40)
+    post_records(bench, 1)
+    bench.wait_records(1)
+    start = rce.fabric_cycle
+    assert rce.wait_count == 0
+    bench.run_until(rce.irq)
+    assert rce.fabric_cycle - start == 40
+    assert rce.wait_count == 40
+
+    # Hold-off 1: one fabric cycle after the record
+    bench.pop()
+    irq_fields(bench, 31, 1)
+    post_records(bench, 1, first=0x2000)
+    bench.wait_records(1)
+    assert not rce.irq()
+    start = rce.fabric_cycle
+    bench.run_until(rce.irq)
+    assert rce.fabric_cycle - start == 1
+
+
+def test_pop_starts_the_wait_again():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 31, 100)
+    post_records(bench, 3)
+    bench.wait_records(3)
+    run_fabric(bench, 60)
+    bench.pop()
+    assert rce.wait_count == 0
+    pop_cycle = rce.fabric_cycle
+    run_fabric(bench, 60)
+    assert not rce.irq()
+    bench.run_until(rce.irq)
+    assert rce.fabric_cycle - pop_cycle == 100
+
+    # A record arriving while irq is high leaves it high
+    post_records(bench, 1, first=0x2000)
+    bench.wait_records(3)
+    assert rce.irq()
+
+
+def test_wait_count_holds_at_4095():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 31, WAIT_LIMIT)
+    post_records(bench, 1)
+    bench.wait_records(1)
+    start = rce.fabric_cycle
+    while rce.fabric_cycle - start < WAIT_LIMIT - 1:
+        rce.tick()
+    assert not rce.irq()
+    while rce.fabric_cycle - start < WAIT_LIMIT + 200:
+        rce.tick()
+    assert rce.wait_count == WAIT_LIMIT
+    assert rce.irq()
+
+
+def test_threshold_above_sixteen_waits_for_the_holdoff():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 31, WAIT_LIMIT)
+    post_records(bench, CPL_FIFO_DEPTH)
+    bench.wait_records(CPL_FIFO_DEPTH)
+    for threshold in range(17, 32):
+        irq_fields(bench, threshold, WAIT_LIMIT)
+        assert not rce.irq()
+    irq_fields(bench, 17, rce.wait_count + 30)
+    run_fabric(bench, 29)
+    assert not rce.irq()
+    run_fabric(bench, 1)
+    assert rce.irq()
+
+
+def test_fabric_reset_clears_the_coalescing_fields():
+    bench = Bench()
+    rce = bench.rce
+    irq_fields(bench, 31, 2000)
+    post_records(bench, 2)
+    bench.wait_records(2)
+    run_fabric(bench, 300)
+    assert rce.wait_count >= 300
+
+    rce.assert_fabric_reset()
+    assert not rce.irq()
+    run_fabric(bench, 10)
+    assert rce.wait_count == 0
+    rce.release_fabric_reset()
+    release = rce.fabric_cycle
+    assert bench.read(Reg.IRQ_HOLDOFF) == 0
+    assert bench.read(Reg.CTRL) == 0
+    assert bench.record_count() == 2
+    irq_fields(bench, 31, 50)
+    assert not rce.irq()
+    bench.run_until(rce.irq)
+    assert rce.fabric_cycle - release == 50
+
+
+def test_core_reset_keeps_the_fields_and_its_records_count():
+    bench = Bench()
+    rce = bench.rce
+    bench.fill_frame(FRAME_A, 30)
+    bench.put_chunk(0, [])
+    bench.hold_write_responses = True
+    irq_fields(bench, 2, WAIT_LIMIT)
+    bench.post_move(FRAME_A, FRAME_B)
+    bench.post_move(FRAME_C, FRAME_C)
+    bench.wait_records(1)
+    run_fabric(bench, 100)
+    assert rce.entries_in_use() == 1
+    assert not rce.irq()
+
+    rce.assert_core_reset()
+    bench.release_writes()
+    bench.wait_records(2, limit=model.DRAIN_LIMIT + 10)
+    assert rce.irq()
+    bench.run(CORE_RESET_MIN_CORE + 10)
+    rce.release_core_reset()
+    assert bench.read(Reg.CTRL) == 0x0203
+    assert bench.read(Reg.IRQ_HOLDOFF) == WAIT_LIMIT
+    assert [bench.pop().flags for _ in range(2)] == [Flag.SAME_FRAME, Flag.ABANDONED]
+    assert not rce.irq()
