diff -ruN a/model/smu_model.py b/model/smu_model.py
--- a/model/smu_model.py
+++ b/model/smu_model.py
@@ -9,7 +9,7 @@
 BEATS_PER_TILE = 128
 
 COMPARE_NAMES = ("never", "less", "equal", "lequal", "greater", "notequal", "gequal", "always")
-DEPTH_NAMES = ("less", "lequal", "greater", "gequal")
+DEPTH_NAMES = ("less", "lequal", "greater", "gequal", "always", "always", "always", "always")
 
 
 def d16(bits):
@@ -68,6 +68,8 @@
 
 
 def depth_passes(function, new, stored):
+    if function & 4:
+        return True
     function &= 3
     if function == 0:
         return new < stored
@@ -139,7 +141,7 @@
     CACHE_CONTROL = 6
     STATUS = 7
 
-    CONTROL_MASK = 0x00000F73
+    CONTROL_MASK = 0x00000F77
     BASE_MASK = 0xFFFFFFF0
 
     def __init__(self, lanes=2):
@@ -156,7 +158,7 @@
 
     @property
     def depth_function(self):
-        return self.control & 3
+        return self.control & 7
 
     @property
     def compare_function(self):
@@ -170,7 +172,7 @@
     def read(self, address):
         address &= 0x3F
         if address == self.ID:
-            return 0x534D5510 | (self.lanes & 0xF)
+            return 0x534D5520 | (self.lanes & 0xF)
         if address == self.CONTROL:
             return self.control
         if address == self.CLEAR_DEPTH:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -183,16 +183,16 @@
 class RegisterFile(unittest.TestCase):
     def test_reset_values(self):
         registers = model.Registers(lanes=2)
-        expected = {0: 0x534D5512, 1: 0x830, 2: 0xFFFF, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0, 8: 0, 63: 0}
+        expected = {0: 0x534D5522, 1: 0x830, 2: 0xFFFF, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0, 8: 0, 63: 0}
         for address, value in expected.items():
             self.assertEqual(registers.read(address), value, address)
-        self.assertEqual(model.Registers(lanes=3).read(0), 0x534D5513)
+        self.assertEqual(model.Registers(lanes=3).read(0), 0x534D5523)
 
     def test_fields(self):
         registers = model.Registers()
         registers.write(1, 0xFFFFFFFF)
-        self.assertEqual(registers.read(1), 0xF73)
-        self.assertEqual(registers.depth_function, 3)
+        self.assertEqual(registers.read(1), 0xF77)
+        self.assertEqual(registers.depth_function, 7)
         self.assertEqual(registers.compare_function, 7)
         registers.write(1, 0x001)
         self.assertEqual(registers.resolve_share, 1)
@@ -307,7 +307,7 @@
         registers = model.Registers()
         self.assertEqual(registers.read(1), 0x830)
         self.assertEqual(registers.depth_function, 0)
-        for data, read, function in ((0x002, 0x002, 2), (0x833, 0x833, 3), (0xFFFFFFFE, 0xF72, 2), (0x00C, 0x000, 0)):
+        for data, read, function in ((0x002, 0x002, 2), (0x833, 0x833, 3), (0xFFFFFFFE, 0xF76, 6), (0x00C, 0x004, 4)):
             with self.subTest(data="%08x" % data):
                 registers.write(1, data)
                 self.assertEqual(registers.read(1), read)
@@ -331,6 +331,92 @@
         self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x2000, 0, 0, 0))[0], 0x0)
 
 
+class AlwaysFunction(unittest.TestCase):
+    def quad(self, backend, qx, qy, mask, values, last=0, tile=0):
+        return backend.quad(qx, qy, mask, last, tile, [gen_cases.fp32_for_d16(v) for v in values])
+
+    def test_passes(self):
+        for function in range(4, 8):
+            with self.subTest(function=function):
+                for stored in (0, 1, 0x8000, 0xFFFE, 0xFFFF):
+                    for new in (0, stored - 1, stored, stored + 1, 0xFFFF):
+                        self.assertTrue(model.depth_passes(function, max(0, min(0xFFFF, new)), stored))
+
+    def test_control_bit_two(self):
+        registers = model.Registers()
+        for data, read, function in ((0x834, 0x834, 4), (0x007, 0x007, 7), (0xFFFFFFFD, 0xF75, 5), (0x00B, 0x003, 3),
+                                     (0x8E6, 0x866, 6)):
+            with self.subTest(data="%08x" % data):
+                registers.write(1, data)
+                self.assertEqual(registers.read(1), read)
+                self.assertEqual(registers.depth_function, function)
+                self.assertEqual(registers.compare_function, (data >> 4) & 7)
+                self.assertEqual(registers.resolve_share, (data >> 8) & 0xF or 1)
+        registers.reset()
+        self.assertEqual(registers.read(1), 0x830)
+        self.assertEqual(registers.depth_function, 0)
+
+    def test_every_covered_lane_writes(self):
+        # every lane holds 8000, then offers a smaller, an equal and a larger depth and a NaN
+        for clear in (0x0000, 0xFFFF):
+            for function in range(4, 8):
+                with self.subTest(clear=clear, function=function):
+                    registers = model.Registers()
+                    registers.write(2, clear)
+                    registers.write(1, 0x830 | function)
+                    backend = model.DepthBackend(registers)
+                    self.assertEqual(self.quad(backend, 0, 0, 0xF, (0x8000,) * 4)[0], 0xF)
+                    depths = [gen_cases.fp32_for_d16(v) for v in (0x7FFF, 0x8000, 0x8001)] + [0x7FC00000]
+                    passed, beats = backend.quad(0, 0, 0xF, 1, 0, depths)
+                    self.assertEqual(passed, 0xF)
+                    rows = [[0x7FFF, 0x8000] + [clear] * 6, [0x8001, 0x0000] + [clear] * 6] + [[clear] * 8] * 126
+                    for beat, row in zip(beats, rows):
+                        self.assertEqual(beat.data, sum(texel << (16 * n) for n, texel in enumerate(row)))
+
+    def test_uncovered_lanes_keep_their_texels(self):
+        registers = model.Registers()
+        registers.write(1, 0x830)
+        backend = model.DepthBackend(registers)
+        self.assertEqual(self.quad(backend, 2, 5, 0xF, (0x1000, 0x2000, 0x3000, 0x4000))[0], 0xF)
+        registers.write(1, 0x834)
+        self.assertEqual(self.quad(backend, 2, 5, 0x1, (0x9000, 0x9100, 0x9200, 0x9300))[0], 0x1)
+        self.assertEqual(self.quad(backend, 2, 5, 0x0, (0xA000,) * 4)[0], 0x0)
+        self.assertEqual(self.quad(backend, 2, 5, 0x6, (0xB000, 0xB100, 0xB200, 0xB300))[0], 0x6)
+        texels = [backend.tile.value(x, y) for y in (10, 11) for x in (4, 5)]
+        self.assertEqual(texels, [0x9000, 0xB100, 0xB200, 0x4000])
+
+    def test_function_bits_kept(self):
+        # GREATER under ALWAYS, then ALWAYS cleared again
+        registers = model.Registers()
+        registers.write(1, 0x836)
+        backend = model.DepthBackend(registers)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x4000, 0, 0, 0))[0], 0x1)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x3000, 0, 0, 0))[0], 0x1)
+        registers.write(1, registers.read(1) & ~4)
+        self.assertEqual(registers.read(1), 0x832)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x2000, 0, 0, 0))[0], 0x0)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x3001, 0, 0, 0))[0], 0x1)
+        self.assertEqual(backend.tile.value(0, 0), 0x3001)
+
+    def test_function_applies_per_quad(self):
+        registers = model.Registers()
+        backend = model.DepthBackend(registers)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x2000, 0, 0, 0))[0], 0x1)
+        registers.write(1, 0x834)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x6000, 0, 0, 0))[0], 0x1)
+        registers.write(1, 0x830)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x7000, 0, 0, 0))[0], 0x0)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x5000, 0, 0, 0))[0], 0x1)
+        self.assertEqual(backend.tile.value(0, 0), 0x5000)
+
+    def test_core_reset_clears_always(self):
+        block = model.Block()
+        block.registers.write(1, 0x837)
+        block.core_reset()
+        self.assertEqual(block.registers.read(1), 0x830)
+        self.assertEqual(block.depth.quad(0, 0, 0x1, 0, 0, [0x3F800000, 0, 0, 0])[0], 0x0)
+
+
 class InterfaceExamples(unittest.TestCase):
     """The worked examples of the interface specification."""
 
@@ -390,6 +476,24 @@
                     self.assertEqual([beat.data for beat in beats[:2]], [row0, row1])
                     self.assertTrue(all(beat.data == 0 for beat in beats[2:]))
 
+    def test_always_example(self):
+        first = [0x00000000, 0x3E800000, 0x3F800000, 0x7FC00000]
+        second = [0x3F000000, 0x3F000000, 0x3F400000, 0x3F000000]
+        table = {0x830: (0xB, 0x4, 0x40000000, 0x0000BFFF)}
+        for control in range(0x834, 0x838):
+            table[control] = (0xF, 0x6, 0x80000000, 0x0000BFFF)
+        for control, (first_mask, second_mask, row0, row1) in table.items():
+            with self.subTest(control=control):
+                registers = model.Registers()
+                registers.write(1, control)
+                backend = model.DepthBackend(registers)
+                self.assertEqual(backend.quad(0, 0, 0xF, 0, 0, first)[0], first_mask)
+                passed, beats = backend.quad(0, 0, 0x6, 1, 0, second)
+                self.assertEqual(passed, second_mask)
+                self.assertEqual([beat.data for beat in beats[:2]],
+                                 [(1 << 128) - (1 << 32) + row0, (1 << 128) - (1 << 32) + row1])
+                self.assertTrue(all(beat.data == (1 << 128) - 1 for beat in beats[2:]))
+
     def test_same_texel_quads(self):
         backend = model.DepthBackend(model.Registers())
         seven, six, six_and_a_half = (struct.unpack("<I", struct.pack("<f", d))[0] for d in (0.7, 0.6, 0.65))
@@ -484,7 +588,7 @@
     Writes are lost only while one of `functions` is selected.
     """
 
-    def __init__(self, registers, distance, functions=range(4)):
+    def __init__(self, registers, distance, functions=range(8)):
         super().__init__(registers)
         self.distance = distance
         self.functions = functions
