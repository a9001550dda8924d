diff --git a/tb/model/tae_model.py b/tb/model/tae_model.py
index 0a71e38..a842711 100644
--- a/tb/model/tae_model.py
+++ b/tb/model/tae_model.py
@@ -5,6 +5,8 @@ from dataclasses import dataclass, field
 
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
+SIGNED_MAX64 = (1 << 63) - 1
+SIGNED_MIN64 = -(1 << 63)
 HALF32 = 1 << 31
 
 FETCH_ADD = 0
@@ -17,6 +19,7 @@ UNSIGNED_MIN = 6
 UNSIGNED_MAX = 7
 SWAP = 8
 COMPARE_SWAP = 9
+SATURATING_ADD = 10
 
 STATUS_OK = 0
 STATUS_RESERVED_OPCODE = 1
@@ -66,6 +69,9 @@ def alu(opcode, old, operand, compare):
         return operand
     if opcode == COMPARE_SWAP:
         return operand if old == compare else old
+    if opcode == SATURATING_ADD:
+        total = to_signed(old) + to_signed(operand)
+        return min(max(total, SIGNED_MIN64), SIGNED_MAX64) & MASK64
     raise ValueError(f"reserved opcode {opcode}")
 
 
@@ -260,7 +266,7 @@ class TaeModel:
 
     def command(self, command):
         """Accept one command; return every response it causes."""
-        if command.opcode >= 10:
+        if command.opcode > SATURATING_ADD:
             return self._error(command, STATUS_RESERVED_OPCODE)
         if command.address & 0x7:
             return self._error(command, STATUS_MISALIGNED)
diff --git a/tb/model/test_tae_model.py b/tb/model/test_tae_model.py
index effcc4b..02c6ffb 100644
--- a/tb/model/test_tae_model.py
+++ b/tb/model/test_tae_model.py
@@ -4,6 +4,9 @@ import unittest
 
 import tae_model as tm
 
+LARGEST = 0x7FFF_FFFF_FFFF_FFFF
+SMALLEST = 0x8000_0000_0000_0000
+
 
 def post(tag, address, counter, threshold, opcode=tm.FETCH_ADD, operand=1, **fields):
     return tm.Command(opcode, address, operand, tag=tag, post=True,
@@ -32,6 +35,35 @@ class AluTest(unittest.TestCase):
         self.assertEqual(tm.alu(tm.XOR, 0xFF, 0x0F, 0), 0xF0)
         self.assertEqual(tm.alu(tm.SWAP, 1, 2, 0), 2)
 
+    def test_saturating_add_clamps(self):
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST, 1, 0), LARGEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, SMALLEST, tm.MASK64, 0), SMALLEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST, LARGEST, 0), LARGEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, SMALLEST, SMALLEST, 0), SMALLEST)
+        self.assertEqual(tm.alu(tm.FETCH_ADD, LARGEST, 1, 0), SMALLEST)
+
+    def test_saturating_add_reaches_bounds_exactly(self):
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST - 1, 1, 0), LARGEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, SMALLEST + 1, tm.MASK64, 0), SMALLEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST, 0, 0), LARGEST)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, SMALLEST, 0, 0), SMALLEST)
+
+    def test_saturating_add_of_opposite_signs(self):
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST, SMALLEST, 0), tm.MASK64)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, SMALLEST, LARGEST, 0), tm.MASK64)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, LARGEST, SMALLEST + 5, 0), 4)
+        self.assertEqual(tm.alu(tm.SATURATING_ADD, 5, tm.MASK64 - 6, 0), tm.MASK64 - 1)
+
+    def test_saturating_add_executes(self):
+        model = tm.TaeModel()
+        model.preload(0x800, LARGEST - 0xF)
+        response, = model.command(tm.Command(tm.SATURATING_ADD, 0x800, 0x20, tag=1,
+                                             completion_enable=True, completion_counter=4))
+        self.assertEqual((response.stream, response.status, response.opcode), (0, 0, 10))
+        self.assertEqual(response.old_value, LARGEST - 0xF)
+        self.assertEqual(model.word(0x800), LARGEST)
+        self.assertEqual(model.counters[4], 1)
+
 
 class EncodingTest(unittest.TestCase):
 
@@ -107,11 +139,13 @@ class ErrorTest(unittest.TestCase):
 
     def test_checks_at_acceptance(self):
         model = tm.TaeModel()
-        for opcode in range(10, 16):
+        for opcode in range(11, 16):
             response, = model.command(post(opcode, 0x600, 0, 0, opcode=opcode))
             self.assertEqual((response.stream, response.status, response.source), (0, 1, 0))
         response, = model.command(tm.Command(0, 0x604, 1, tag=20, completion_enable=True))
         self.assertEqual((response.status, response.old_value), (2, 0))
+        response, = model.command(tm.Command(tm.SATURATING_ADD, 0x604, 1, tag=21))
+        self.assertEqual((response.status, response.old_value), (2, 0))
         self.assertEqual(model.counters[0], 0)
         self.assertEqual(model.ring_read(tm.REG_ERRORS), 7)
 
