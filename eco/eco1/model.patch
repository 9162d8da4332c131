diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,6 +18,8 @@
 
 CONTROL_DEFAULT = 0x830
 CONTROL_LEQUAL = 0x831
+CONTROL_GREATER = 0x832
+CONTROL_GEQUAL = 0x833
 
 LESS = 1
 LEQUAL = 3
@@ -441,6 +443,109 @@
     return case
 
 
+# depth_functions
+
+# Each row holds an equal, a smaller and a larger depth, and the rows turn them across the lanes.
+# FAR stands for a random step of 0x1000 to 0x2FFF.
+FAR = 0x10000
+OFFSET_ROWS = ((0, -1, 1, FAR), (-FAR, 0, -1, 1), (1, FAR, 0, -1), (-1, 1, -FAR, 0))
+BELOW_ZERO = (0xBF000000, 0x7FC00000, 0x80000000, 0xFF800000)
+ABOVE_ONE = (0x40000000, 0x7F800000, 0x3F800001, 0x3F800000)
+
+
+def lane_value(case, qx, qy, lane):
+    tile = case.depth.tile
+    if tile is None:
+        return case.registers.clear_depth
+    return tile.value(2 * qx + (lane & 1), 2 * qy + (lane >> 1))
+
+
+def relative_depths(case, rng, qx, qy, offsets):
+    """FP32 depths at D16 offsets from each lane's current value.
+
+    An offset past 0 or 65535 gives a negative, NaN, infinite or over-range depth, which
+    converts to the end value and so compares equal.
+    """
+    depths = []
+    for lane, offset in enumerate(offsets):
+        if abs(offset) == FAR:
+            offset = rng.randrange(0x1000, 0x3000) * (1 if offset > 0 else -1)
+        value = lane_value(case, qx, qy, lane) + offset
+        if value < 0:
+            depths.append(BELOW_ZERO[lane])
+        elif value > 0xFFFF:
+            depths.append(ABOVE_ONE[lane])
+        else:
+            depths.append(fp32_for_d16(value, rng.randrange(-3, 4)))
+    return depths
+
+
+def function_quads(case, rng, positions, first_row):
+    """Two rounds over the positions, each quad with equal, smaller and larger depths."""
+    row = first_row
+    for _ in range(2):
+        for qx, qy in positions:
+            case.quad(qx, qy, 0xF, relative_depths(case, rng, qx, qy, OFFSET_ROWS[row % 4]))
+            row += 1
+
+
+def function_sequence(case, rng, word, distance):
+    """Quads at texels a, a, b, a of one word, each distance cycles after the last.
+
+    The second and fourth quads offer depths on both sides of the last value written at texel
+    a, and every quad writes, so a lost write or a stale word changes the tile.
+    """
+    first, second = rng.sample(range(4), 2)
+    steps = (
+        (first, (0x5000, 0x6000, 0x7000, 0x8000)),
+        (first, (-0x100, 0x100, 0, -1)),
+        (second, (0x4000, 0x4800, 0x5000, 0x5800)),
+        (first, (1, -0x200, -1, 0)),
+    )
+    for index, (position, offsets) in enumerate(steps):
+        if index:
+            case.gap(distance - 1)
+        qx, qy = word_quad(word, position)
+        case.quad(qx, qy, 0xF, relative_depths(case, rng, qx, qy, offsets))
+
+
+def depth_functions():
+    case = Case()
+    rng = random.Random(1608)
+    shared = ((1, 0), (6, 0))
+    controls = {"LESS": CONTROL_DEFAULT, "LEQUAL": CONTROL_LEQUAL, "GREATER": CONTROL_GREATER,
+                "GEQUAL": CONTROL_GEQUAL}
+    case.write(2, 0x0000)
+    case.write(4, 0x04000000)
+
+    def functions(order):
+        for index, name in enumerate(order):
+            if case.registers.control != controls[name]:
+                case.write(1, controls[name])
+            case.comment("%s, own quad at (%d, 1) and quads at (1, 0) and (6, 0)" % (name, 4 * index))
+            function_quads(case, rng, ((4 * index, 1),) + shared, index)
+
+    case.comment("tile 0: clear 0000, the functions for a reversed buffer first")
+    case.write(1, CONTROL_GREATER)
+    functions(("GREATER", "GEQUAL", "LESS", "LEQUAL"))
+    case.comment("same word at distances 1 to 4 under GREATER (words 16-19) and GEQUAL (words 20-23)")
+    for name, first_word in (("GREATER", 16), ("GEQUAL", 20)):
+        case.write(1, controls[name])
+        for distance in range(1, 5):
+            function_sequence(case, rng, first_word + distance - 1, distance)
+    case.quad(0, 15, 0, [0] * 4, last=1, tile=0x0100)
+
+    case.comment("written while tile 0 resolves: LESS and clear ffff for tile 1")
+    case.write(1, CONTROL_DEFAULT)
+    case.write(2, 0xFFFF)
+
+    case.comment("tile 1: clear ffff, its first quad passes depths that GEQUAL would fail")
+    case.quad(1, 0, 0xF, [fp32_for_d16(0xFFFF, 1), fp32_for_d16(0x9000), 0x7F800000, fp32_for_d16(0xFFFE)])
+    functions(("LESS", "LEQUAL", "GREATER", "GEQUAL"))
+    case.quad(15, 15, 0x9, [fp32_for_d16(0x2000), 0, 0, fp32_for_d16(0xFFFF)], last=1, tile=0x0101)
+    return case
+
+
 # sampler_basic
 
 def median(values):
@@ -661,8 +766,8 @@
     return case
 
 
-GENERATORS = (depth_convert, depth_forward, depth_slot_reuse, depth_regs, depth_traces, sampler_basic, sampler_miss,
-              sampler_tags)
+GENERATORS = (depth_convert, depth_forward, depth_slot_reuse, depth_regs, depth_traces, depth_functions, sampler_basic,
+              sampler_miss, sampler_tags)
 
 
 def generate():
diff -ruN a/model/smu_model.py b/model/smu_model.py
--- a/model/smu_model.py
+++ b/model/smu_model.py
@@ -9,6 +9,7 @@
 BEATS_PER_TILE = 128
 
 COMPARE_NAMES = ("never", "less", "equal", "lequal", "greater", "notequal", "gequal", "always")
+DEPTH_NAMES = ("less", "lequal", "greater", "gequal")
 
 
 def d16(bits):
@@ -66,6 +67,17 @@
     return True
 
 
+def depth_passes(function, new, stored):
+    function &= 3
+    if function == 0:
+        return new < stored
+    if function == 1:
+        return new <= stored
+    if function == 2:
+        return new > stored
+    return new >= stored
+
+
 def saturate16(value):
     return max(0, min(D16_MAX, value))
 
@@ -127,7 +139,7 @@
     CACHE_CONTROL = 6
     STATUS = 7
 
-    CONTROL_MASK = 0x00000F71
+    CONTROL_MASK = 0x00000F73
     BASE_MASK = 0xFFFFFFF0
 
     def __init__(self, lanes=2):
@@ -143,8 +155,8 @@
         self.stray_fill = False
 
     @property
-    def depth_leq(self):
-        return bool(self.control & 1)
+    def depth_function(self):
+        return self.control & 3
 
     @property
     def compare_function(self):
@@ -259,7 +271,7 @@
             self.tile = Tile(self.next_slot, self.registers.clear_depth)
             self.next_slot ^= 1
 
-        leq = self.registers.depth_leq
+        function = self.registers.depth_function
         passed = 0
         for lane in range(4):
             if not (mask >> lane) & 1:
@@ -268,7 +280,7 @@
             y = 2 * (qy & 15) + (lane >> 1)
             new = d16(depths[lane])
             stored = self.tile.value(x, y)
-            if new < stored or (leq and new == stored):
+            if depth_passes(function, new, stored):
                 self.tile.texels[y][x] = new
                 passed |= 1 << lane
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -191,8 +191,8 @@
     def test_fields(self):
         registers = model.Registers()
         registers.write(1, 0xFFFFFFFF)
-        self.assertEqual(registers.read(1), 0xF71)
-        self.assertTrue(registers.depth_leq)
+        self.assertEqual(registers.read(1), 0xF73)
+        self.assertEqual(registers.depth_function, 3)
         self.assertEqual(registers.compare_function, 7)
         registers.write(1, 0x001)
         self.assertEqual(registers.resolve_share, 1)
@@ -254,6 +254,83 @@
         self.assertEqual(backend.next_slot, 0)
 
 
+class DepthFunctions(unittest.TestCase):
+    def quad(self, backend, qx, qy, mask, values, last=0, tile=0):
+        return backend.quad(qx, qy, mask, last, tile, [gen_cases.fp32_for_d16(v) for v in values])
+
+    def test_passes(self):
+        # new depth smaller than, equal to and larger than the stored one
+        expected = {0: (True, False, False), 1: (True, True, False), 2: (False, False, True), 3: (False, True, True)}
+        for function, results in expected.items():
+            with self.subTest(function=model.DEPTH_NAMES[function]):
+                for stored in (1, 0x8000, 0xFFFE):
+                    got = tuple(model.depth_passes(function, new, stored) for new in (stored - 1, stored, stored + 1))
+                    self.assertEqual(got, results)
+
+    def test_cleared_tiles(self):
+        # lanes offer 0000, 0001, fffe and ffff on fresh texels
+        depths = (0x0000, 0x0001, 0xFFFE, 0xFFFF)
+        expected = {(0x0000, 0): 0x0, (0x0000, 1): 0x1, (0x0000, 2): 0xE, (0x0000, 3): 0xF,
+                    (0xFFFF, 0): 0x7, (0xFFFF, 1): 0xF, (0xFFFF, 2): 0x0, (0xFFFF, 3): 0x8}
+        for (clear, function), mask in expected.items():
+            with self.subTest(clear=clear, function=model.DEPTH_NAMES[function]):
+                registers = model.Registers()
+                registers.write(2, clear)
+                registers.write(1, 0x830 | function)
+                backend = model.DepthBackend(registers)
+                passed, _ = self.quad(backend, 0, 0, 0xF, depths)
+                self.assertEqual(passed, mask)
+                _, beats = self.quad(backend, 0, 0, 0x0, (0, 0, 0, 0), last=1)
+                texels = [depths[lane] if (mask >> lane) & 1 else clear for lane in range(4)]
+                rows = [texels[:2] + [clear] * 6, texels[2:] + [clear] * 6] + [[clear] * 8] * 126
+                for beat, row in zip(beats, rows):
+                    self.assertEqual(beat.data, sum(texel << (16 * n) for n, texel in enumerate(row)))
+
+    def test_written_texels(self):
+        # every lane holds 8000, then offers a smaller, an equal, a larger and a smaller depth
+        expected = {0: 0x9, 1: 0xB, 2: 0x4, 3: 0x6}
+        for clear in (0x0000, 0xFFFF):
+            for function, mask in expected.items():
+                with self.subTest(clear=clear, function=model.DEPTH_NAMES[function]):
+                    registers = model.Registers()
+                    registers.write(2, clear)
+                    registers.write(1, 0x832 if clear == 0 else 0x830)
+                    backend = model.DepthBackend(registers)
+                    self.assertEqual(self.quad(backend, 3, 3, 0xF, (0x8000,) * 4)[0], 0xF)
+                    registers.write(1, 0x830 | function)
+                    passed, _ = self.quad(backend, 3, 3, 0xF, (0x7FFF, 0x8000, 0x8001, 0x7FFF))
+                    self.assertEqual(passed, mask)
+                    self.assertEqual(backend.tile.value(6, 6), 0x7FFF if mask & 1 else 0x8000)
+                    self.assertEqual(backend.tile.value(6, 7), 0x8001 if mask & 4 else 0x8000)
+
+    def test_control_bit_one(self):
+        registers = model.Registers()
+        self.assertEqual(registers.read(1), 0x830)
+        self.assertEqual(registers.depth_function, 0)
+        for data, read, function in ((0x002, 0x002, 2), (0x833, 0x833, 3), (0xFFFFFFFE, 0xF72, 2), (0x00C, 0x000, 0)):
+            with self.subTest(data="%08x" % data):
+                registers.write(1, data)
+                self.assertEqual(registers.read(1), read)
+                self.assertEqual(registers.depth_function, function)
+                self.assertEqual(registers.compare_function, (data >> 4) & 7)
+        registers.write(1, 0x832)
+        registers.reset()
+        self.assertEqual(registers.read(1), 0x830)
+        self.assertEqual(registers.depth_function, 0)
+
+    def test_function_applies_per_quad(self):
+        registers = model.Registers()
+        registers.write(2, 0x0000)
+        registers.write(1, 0x832)
+        backend = model.DepthBackend(registers)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x4000, 0, 0, 0))[0], 0x1)
+        registers.write(1, 0x830)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x2000, 0, 0, 0))[0], 0x1)
+        _, beats = self.quad(backend, 0, 0, 0x0, (0, 0, 0, 0), last=1)
+        self.assertEqual(beats[0].data, 0x2000)
+        self.assertEqual(self.quad(backend, 0, 0, 0x1, (0x2000, 0, 0, 0))[0], 0x0)
+
+
 class InterfaceExamples(unittest.TestCase):
     """The worked examples of the interface specification."""
 
@@ -289,6 +366,30 @@
         self.assertEqual(model.resolve_address(0x10000000, 0x8A6, 10, 0), 0x10453500)
         self.assertEqual(model.texel_address(0x10000000, 1234, 567), 0x10453574)
 
+    def test_depth_function_examples(self):
+        first = [0x00000000, 0x3E800000, 0x3F800000, 0x7FC00000]
+        second = [0x3F000000, 0x3E800000, 0x3F400000, 0x3E800000]
+        table = {
+            (0x0000, 0x832): (0x6, 0x9, 0x40008000, 0x4000FFFF),
+            (0x0000, 0x833): (0xF, 0xB, 0x40008000, 0x4000FFFF),
+            (0xFFFF, 0x832): (0x0, 0x0, None, None),
+            (0xFFFF, 0x833): (0x4, 0x0, None, None),
+        }
+        for (clear, control), (first_mask, second_mask, row0, row1) in table.items():
+            with self.subTest(clear=clear, control=control):
+                registers = model.Registers()
+                registers.write(2, clear)
+                registers.write(1, control)
+                backend = model.DepthBackend(registers)
+                self.assertEqual(backend.quad(0, 0, 0xF, 0, 0, first)[0], first_mask)
+                passed, beats = backend.quad(0, 0, 0xF, 1, 0, second)
+                self.assertEqual(passed, second_mask)
+                if row0 is None:
+                    self.assertTrue(all(beat.data == (1 << 128) - 1 for beat in beats))
+                else:
+                    self.assertEqual([beat.data for beat in beats[:2]], [row0, row1])
+                    self.assertTrue(all(beat.data == 0 for beat in beats[2:]))
+
     def test_same_texel_quads(self):
         backend = model.DepthBackend(model.Registers())
         seven, six, six_and_a_half = (struct.unpack("<I", struct.pack("<f", d))[0] for d in (0.7, 0.6, 0.65))
@@ -378,11 +479,15 @@
 
 
 class StaleWordDepth(model.DepthBackend):
-    """Forgets the write of the quad exactly `distance` cycles back and writes whole words."""
+    """Forgets the write of the quad exactly `distance` cycles back and writes whole words.
+
+    Writes are lost only while one of `functions` is selected.
+    """
 
-    def __init__(self, registers, distance):
+    def __init__(self, registers, distance, functions=range(4)):
         super().__init__(registers)
         self.distance = distance
+        self.functions = functions
         self.cycle = 0
         self.history = {}
 
@@ -401,7 +506,7 @@
 
         # the earlier write is lost only if this quad writes its stale word back
         earlier = self.history.get(self.cycle - self.distance)
-        if earlier and earlier[0] == word and not last:
+        if earlier and earlier[0] == word and not last and self.registers.depth_function in self.functions:
             for (x, y), value in earlier[1].items():
                 tile.texels[y][x] = value
         passed, beats = super().quad(qx, qy, mask, last, tile_number, depths)
@@ -443,6 +548,32 @@
         return passed, beats
 
 
+class BitOneIgnoredDepth(model.DepthBackend):
+    """Release 1.0: control bit 1 is not stored, so GREATER acts as LESS and GEQUAL as LEQUAL."""
+
+    def quad(self, qx, qy, mask, last, tile_number, depths):
+        control = self.registers.control
+        self.registers.control = control & ~2
+        try:
+            return super().quad(qx, qy, mask, last, tile_number, depths)
+        finally:
+            self.registers.control = control
+
+
+class OpeningFunctionDepth(model.DepthBackend):
+    """Takes the depth function when the tile opens instead of per quad."""
+
+    def quad(self, qx, qy, mask, last, tile_number, depths):
+        if self.tile is None:
+            self.opening_control = self.registers.control
+        control = self.registers.control
+        self.registers.control = self.opening_control
+        try:
+            return super().quad(qx, qy, mask, last, tile_number, depths)
+        finally:
+            self.registers.control = control
+
+
 class LiveClearDepth(model.DepthBackend):
     """Reads clear_depth live instead of capturing it when the slot opens."""
 
@@ -614,7 +745,7 @@
 
 class CaseFiles(unittest.TestCase):
     NAMES = ("depth_convert.txt", "depth_forward.txt", "depth_slot_reuse.txt", "depth_regs.txt", "depth_traces.txt",
-             "sampler_basic.txt", "sampler_miss.txt", "sampler_tags.txt")
+             "depth_functions.txt", "sampler_basic.txt", "sampler_miss.txt", "sampler_tags.txt")
 
     def test_files_are_current(self):
         generated = gen_cases.generate()
@@ -642,7 +773,8 @@
                 self.assertLessEqual(kinds, set("WLSRM"))
                 self.assertEqual(records.count("L"), records.count("R"))
             total += len(lines)
-        self.assertLess(total, 5000)
+        # Raised from 5000 for depth_functions, whose two tiles resolve in 256 beat lines.
+        self.assertLess(total, 5400)
 
     def test_forward_case_sees_stale_words(self):
         records = load("depth_forward.txt")
@@ -653,6 +785,19 @@
                 got = replay_depth(records, lambda r: StaleWordDepth(r, distance))
                 self.assertNotEqual(got, wanted)
 
+    def test_functions_case_sees_wrong_functions(self):
+        records = load("depth_functions.txt")
+        wanted = expectations(records, "B")
+        self.assertEqual(replay_depth(records, model.DepthBackend), wanted)
+        for backend in (BitOneIgnoredDepth, OpeningFunctionDepth):
+            with self.subTest(backend=backend.__name__):
+                self.assertNotEqual(replay_depth(records, backend), wanted)
+        for function in (2, 3):
+            for distance in range(1, 5):
+                with self.subTest(function=model.DEPTH_NAMES[function], distance=distance):
+                    got = replay_depth(records, lambda r: StaleWordDepth(r, distance, (function,)))
+                    self.assertNotEqual(got, wanted)
+
     def test_slot_reuse_case_sees_stale_entry(self):
         records = load("depth_slot_reuse.txt")
         self.assertNotEqual(replay_depth(records, EntryKeepingDepth), expectations(records, "B"))
