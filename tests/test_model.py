#!/usr/bin/env python3
"""Unit tests of the reference model and of the case files it writes."""

import os
import random
import struct
import sys
import unittest
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import smu_model as model

CASES = os.path.join(ROOT, "tests", "cases")


def exact_d16(bits):
    """Second, slower conversion written with Fraction to cross-check the integer one."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return 0 if fraction or sign else 65535
    if exponent == 0:
        value = Fraction(fraction, 2 ** 149)
    else:
        value = Fraction(0x800000 + fraction) / Fraction(2) ** (150 - exponent)
    if sign or value <= 0:
        return 0
    if value >= 1:
        return 65535
    return round(value * 65535)


class Conversion(unittest.TestCase):
    def test_known_values(self):
        table = {
            0x3F000000: 32768,
            0x3F800000: 65535,
            0x3F800001: 65535,
            0x37000000: 0,
            0x37800000: 1,
            0x7FC00000: 0,
            0x7F800001: 0,
            0xFFC00000: 0,
            0x80000000: 0,
            0x00000000: 0,
            0x7F800000: 65535,
            0xFF800000: 0,
            0xBF800000: 0,
            0x40000000: 65535,
            0x3F7FFFFF: 65535,
            0x3EFFFFFF: 32767,
            0x3F000001: 32768,
            0x3DCCCCCD: 6554,
            0x3E99999A: 19661,
            0x00000001: 0,
            0x007FFFFF: 0,
            0x80000001: 0,
            0x00800000: 0,
        }
        for bits, expected in table.items():
            with self.subTest(bits="%08x" % bits):
                self.assertEqual(model.d16(bits), expected)

    def test_rounding_boundaries(self):
        # (k + 0.5) / 65535 lies between these neighbours, so they round to k and k + 1.
        for below, above, k in ((0x37000080, 0x37000081, 0), (0x3C7A20FA, 0x3C7A20FB, 1000)):
            with self.subTest(k=k):
                boundary = Fraction(2 * k + 1, 2 * 65535)
                self.assertLess(gen_cases.fp32_value(below), boundary)
                self.assertGreater(gen_cases.fp32_value(above), boundary)
                self.assertEqual(model.d16(below), k)
                self.assertEqual(model.d16(above), k + 1)

    def test_matches_fraction_conversion(self):
        rng = random.Random(7)
        samples = [rng.getrandbits(32) for _ in range(4000)]
        samples += [(rng.randrange(100, 128) << 23) | rng.getrandbits(23) for _ in range(4000)]
        samples += [struct.unpack("<I", struct.pack("<f", rng.random()))[0] for _ in range(4000)]
        for bits in samples:
            self.assertEqual(model.d16(bits), exact_d16(bits), "%08x" % bits)

    def test_fp32_for_d16(self):
        for target in (0, 1, 2, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF):
            for step in (-3, 0, 3):
                self.assertEqual(model.d16(gen_cases.fp32_for_d16(target, step)), target)


class Addresses(unittest.TestCase):
    def test_resolve_address(self):
        # 0x80000000 + 0x1234 * 2048 + 5 * 128 + 3 * 16
        self.assertEqual(model.resolve_address(0x80000000, 0x1234, 5, 3), 0x8091A2B0)
        self.assertEqual(model.resolve_address(0xFFFFFFF0, 0x3FFF, 15, 7), 0x01FFFFE0)

    def test_fill_address(self):
        # block (13, 6) packs as {1, 3, 2, 1} = 2105 lines of 128 bytes
        self.assertEqual(model.block_offset(13, 6), 2105)
        self.assertEqual(model.fill_address(0x00800000, 13, 6), 0x00841C80)
        # texel (109, 53) is row 5, column 5 of that block
        self.assertEqual(model.texel_address(0x00800000, 109, 53), 0x00841CDA)

    def test_fill_matches_resolve_layout(self):
        for x, y in ((0, 0), (31, 31), (109, 53), (4095, 4095)):
            tile = (y >> 5) * 128 + (x >> 5)
            block = ((y >> 3) & 3) * 4 + ((x >> 3) & 3)
            address = model.resolve_address(0x1000, tile, block, y & 7) + (x & 7) * 2
            self.assertEqual(model.texel_address(0x1000, x, y), address)


class Footprint(unittest.TestCase):
    def test_weights_sum(self):
        for fu in (0, 1, 64, 128, 255):
            for fv in (0, 1, 32, 128, 255):
                u = gen_cases.coordinate(100, fu)
                v = gen_cases.coordinate(200, fv)
                taps, weights = model.footprint(u, v)
                self.assertEqual(sum(weights), 65536)
                self.assertEqual(taps[0], (100, 200))
                self.assertEqual(weights[1], fu * (256 - fv))

    def test_centre_and_wrap(self):
        taps, weights = model.footprint(0x480, 0x480)
        self.assertEqual(taps, ((4, 4), (5, 4), (4, 5), (5, 5)))
        self.assertEqual(weights, (65536, 0, 0, 0))
        taps, weights = model.footprint(0, 0)
        self.assertEqual(taps, ((4095, 4095), (0, 4095), (4095, 0), (0, 0)))
        self.assertEqual(weights, (16384,) * 4)


class Compare(unittest.TestCase):
    def test_functions(self):
        # reference 5 against texels 4, 5, 6
        expected = {
            0: (False, False, False),
            1: (False, False, True),
            2: (False, True, False),
            3: (False, True, True),
            4: (True, False, False),
            5: (True, False, True),
            6: (True, True, False),
            7: (True, True, True),
        }
        for function, results in expected.items():
            with self.subTest(function=model.COMPARE_NAMES[function]):
                self.assertEqual(tuple(model.compare(function, 5, t) for t in (4, 5, 6)), results)

    def test_bias_saturation(self):
        self.assertEqual(model.reference16(0x3F800000, 0x7FFF), 65535)
        self.assertEqual(model.reference16(0x3F000001, 0x7FFF), 65535)
        self.assertEqual(model.reference16(0x3F000000, 0x7FFF), 65535)
        self.assertEqual(model.reference16(0x00000000, 0x8000), 0)
        self.assertEqual(model.reference16(0x3EFFFFFF, 0x8000), 0)
        self.assertEqual(model.reference16(0x3F000000, 0xFFFF), 32767)
        self.assertEqual(model.reference16(0x7FC00000, 0x0010), 16)

    def test_lookup(self):
        registers = model.Registers()
        memory = model.Memory()
        sampler = model.Sampler(registers, memory)
        base = 0x40000000
        registers.write(5, base)
        for (x, y), value in {(18, 18): 0x8000, (19, 18): 0x7FFF, (18, 19): 0x8001, (19, 19): 0x8000}.items():
            address = model.texel_address(base, x, y)
            line = memory.line(address & ~15)
            shift = 8 * (address & 15)
            memory.set_line(address & ~15, (line & ~(0xFFFF << shift)) | value << shift)
        u = gen_cases.coordinate(18, 64)
        v = gen_cases.coordinate(18, 32)
        # weights 43008, 14336, 6144, 2048 for texels 8000, 7fff, 8001, 8000
        registers.write(1, 0x800 | 3 << 4)
        self.assertEqual(sampler.lookup(u, v, 0x3F000000), 43008 + 6144 + 2048)
        registers.write(1, 0x800 | 4 << 4)
        self.assertEqual(sampler.lookup(u, v, 0x3F000000), 14336)
        registers.write(3, 0x8000)
        registers.write(1, 0x800 | 3 << 4)
        self.assertEqual(sampler.lookup(u, v, 0x3F000000), 65536)


class RegisterFile(unittest.TestCase):
    def test_reset_values(self):
        registers = model.Registers(lanes=2)
        expected = {0: 0x534D5512, 1: 0x830, 2: 0xFFFF, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0, 8: 0, 63: 0}
        for address, value in expected.items():
            self.assertEqual(registers.read(address), value, address)
        self.assertEqual(model.Registers(lanes=3).read(0), 0x534D5513)

    def test_fields(self):
        registers = model.Registers()
        registers.write(1, 0xFFFFFFFF)
        self.assertEqual(registers.read(1), 0xF71)
        self.assertTrue(registers.depth_leq)
        self.assertEqual(registers.compare_function, 7)
        registers.write(1, 0x001)
        self.assertEqual(registers.resolve_share, 1)
        registers.write(2, 0x12345678)
        self.assertEqual(registers.read(2), 0x5678)
        registers.write(4, 0xFFFFFFFF)
        self.assertEqual(registers.read(4), 0xFFFFFFF0)
        self.assertTrue(registers.write(5, 0x1234567F))
        self.assertEqual(registers.read(5), 0x12345670)
        self.assertTrue(registers.write(6, 1))
        self.assertFalse(registers.write(6, 2))
        self.assertEqual(registers.read(6), 0)
        registers.fill_beat_without_request()
        self.assertEqual(registers.read(7), 0x10)
        registers.write(7, 0x0F)
        self.assertEqual(registers.read(7), 0x10)
        registers.write(7, 0x10)
        self.assertEqual(registers.read(7), 0)
        registers.reset()
        self.assertEqual(registers.read(1), 0x830)


class Depth(unittest.TestCase):
    def quad(self, backend, qx, qy, mask, values, last=0, tile=0):
        return backend.quad(qx, qy, mask, last, tile, [gen_cases.fp32_for_d16(v) for v in values])

    def test_test_and_resolve(self):
        registers = model.Registers()
        registers.write(4, 0x00100000)
        backend = model.DepthBackend(registers)
        passed, beats = self.quad(backend, 1, 0, 0xF, (0x1000, 0x2000, 0x3000, 0xFFFF))
        self.assertEqual((passed, beats), (0x7, []))
        passed, _ = self.quad(backend, 1, 0, 0xB, (0x1000, 0x1FFF, 0x0001, 0x0000))
        self.assertEqual(passed, 0xA)
        registers.write(1, 0x831)
        passed, beats = self.quad(backend, 1, 0, 0x1, (0x1000, 0, 0, 0), last=1, tile=3)
        self.assertEqual(passed, 0x1)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[0].address, 0x00100000 + 3 * 2048)
        # texels (2, 0) = 1000 and (3, 0) = 1fff in row 0, (2, 1) = 3000 and (3, 1) = 0000 in row 1
        self.assertEqual(beats[0].data, 0xFFFF_FFFF_FFFF_FFFF_1FFF_1000_FFFF_FFFF)
        self.assertEqual(beats[1].data, 0xFFFF_FFFF_FFFF_FFFF_0000_3000_FFFF_FFFF)
        self.assertEqual([b.last for b in beats].count(1), 1)
        self.assertEqual(beats[127].last, 1)
        self.assertEqual(beats[127].address, 0x00100000 + 3 * 2048 + 15 * 128 + 7 * 16)

    def test_captured_values(self):
        registers = model.Registers()
        backend = model.DepthBackend(registers)
        registers.write(2, 0x4000)
        self.quad(backend, 0, 0, 0x1, (0x3000, 0, 0, 0))
        registers.write(2, 0x0100)
        registers.write(4, 0x00200000)
        _, beats = self.quad(backend, 0, 0, 0x0, (0, 0, 0, 0), last=1, tile=1)
        self.assertEqual(beats[0].address, 0x00200000 + 2048)
        self.assertEqual(beats[0].data & 0xFFFFFFFF, 0x40003000)
        _, beats = self.quad(backend, 0, 0, 0x0, (0, 0, 0, 0), last=1, tile=1)
        self.assertEqual(beats[0].data & 0xFFFF, 0x0100)
        self.assertEqual(backend.next_slot, 0)


class InterfaceExamples(unittest.TestCase):
    """The worked examples of the interface specification."""

    def test_conversion_table(self):
        table = {0x3F333333: 45874, 0x37000081: 1, 0x3E800000: 16384, 0x3F400000: 49151,
                 0xFFC00001: 0, 0x807FFFFF: 0}
        for bits, expected in table.items():
            self.assertEqual(model.d16(bits), expected, "%08x" % bits)

    def test_resolve_beat(self):
        self.assertEqual(model.resolve_address(0x80000000, 0x0083, 5, 3), 0x80041AB0)

    def test_footprint_and_compare(self):
        taps, weights = model.footprint(0x4D2C0, 0x23840)
        self.assertEqual(taps[0], (1234, 567))
        self.assertEqual(weights, (12288, 4096, 36864, 12288))
        texels = (0x9000, 0x7000, 0x8000, 0xA000)
        for function, expected in ((1, 24576), (3, 61440)):
            visibility = sum(w for w, t in zip(weights, texels) if model.compare(function, 0x8000, t))
            self.assertEqual(visibility, expected)

    def test_bias(self):
        for value, bias, expected in ((32768, 0x0010, 32784), (65535, 0x0001, 65535),
                                      (32768, 0x7FFF, 65535), (5, 0xFFF0, 0), (32768, 0x8000, 0)):
            self.assertEqual(model.reference16(gen_cases.fp32_for_d16(value), bias), expected)

    def test_fill(self):
        bx, by = 1234 >> 3, 567 >> 3
        self.assertEqual((bx, by), (154, 70))
        self.assertEqual(((by & 7) << 3) | (bx & 7), 50)
        self.assertEqual(((by >> 3) << 6) | (bx >> 3), 0x213)
        self.assertEqual(model.fill_address(0x10000000, bx, by), 0x10453500)
        self.assertEqual(model.resolve_address(0x10000000, 0x8A6, 10, 0), 0x10453500)
        self.assertEqual(model.texel_address(0x10000000, 1234, 567), 0x10453574)

    def test_same_texel_quads(self):
        backend = model.DepthBackend(model.Registers())
        seven, six, six_and_a_half = (struct.unpack("<I", struct.pack("<f", d))[0] for d in (0.7, 0.6, 0.65))
        self.assertEqual(backend.quad(0, 0, 1, 0, 0, [seven, 0, 0, 0])[0], 1)
        backend.quad(1, 0, 0xF, 0, 0, [six] * 4)
        self.assertEqual(backend.quad(0, 0, 1, 0, 0, [six, 0, 0, 0])[0], 1)
        passed, beats = backend.quad(0, 0, 1, 1, 0, [six_and_a_half, 0, 0, 0])
        self.assertEqual(passed, 0)
        self.assertEqual(beats[0].data & 0xFFFF, 39321)


class CoreReset(unittest.TestCase):
    def test_reset_drops_open_tile(self):
        block = model.Block()
        block.registers.write(2, 0x1234)
        block.registers.write(1, 0x831)
        block.registers.fill_beat_without_request()
        block.depth.quad(0, 0, 0xF, 0, 0, [0x3F000000] * 4)
        block.depth.quad(0, 0, 0x0, 1, 0, [0] * 4)
        block.depth.quad(1, 1, 0xF, 0, 0, [0x3E800000] * 4)
        block.core_reset()
        self.assertEqual([block.registers.read(a) for a in (1, 2, 7)], [0x830, 0xFFFF, 0])
        passed, beats = block.depth.quad(1, 1, 0x1, 1, 0, [0x3F800000] + [0] * 3)
        self.assertEqual(passed, 0)
        self.assertEqual(block.depth.next_slot, 1)
        self.assertTrue(all(beat.data == (1 << 128) - 1 for beat in beats))


class ResultFields(unittest.TestCase):
    """tex_rsp_vis and tex_rsp_tag in cycles without a result."""

    def port(self, count):
        port = model.ResultPort()
        for n in range(count):
            port.accept(0x1000 * (n + 1), n)
        return port

    def test_not_defined_before_first_result(self):
        port = self.port(2)
        self.assertTrue(port.idle((0x1FFFF, 0xFF)))
        port.core_reset()
        self.assertTrue(port.idle((0x12345, 0x67)))
        self.assertIsNone(port.held)

    def test_held_between_results(self):
        port = self.port(3)
        self.assertEqual(port.show(), (0x1000, 0))
        self.assertTrue(port.idle((0x1000, 0)))
        self.assertFalse(port.idle((0x2000, 1)))
        self.assertFalse(port.idle((0x1000, 1)))
        self.assertEqual(port.show(), (0x2000, 1))
        self.assertTrue(port.idle((0x2000, 1)))

    def test_core_reset_choices(self):
        for values, allowed in (((0x1000, 0), True), ((0x2000, 1), True), ((0x3000, 2), False)):
            with self.subTest(values=values):
                port = self.port(3)
                port.show()
                port.core_reset()
                self.assertEqual(port.idle(values), allowed)
                if allowed:
                    self.assertTrue(port.idle(values))
                    self.assertFalse(port.idle((0x1000, 0) if values == (0x2000, 1) else (0x2000, 1)))

    def test_core_reset_with_nothing_waiting(self):
        port = self.port(1)
        port.show()
        port.core_reset()
        self.assertFalse(port.idle((0x2000, 1)))
        port = self.port(1)
        port.show()
        port.core_reset()
        self.assertTrue(port.idle((0x1000, 0)))
        port.accept(0x5000, 9)
        self.assertEqual(port.show(), (0x5000, 9))


# Case files

def load(name):
    with open(os.path.join(CASES, name)) as handle:
        return model.parse_case(handle)


def expectations(records, kind):
    return [fields for record, fields in records if record == kind]


class StaleWordDepth(model.DepthBackend):
    """Forgets the write of the quad exactly `distance` cycles back and writes whole words."""

    def __init__(self, registers, distance):
        super().__init__(registers)
        self.distance = distance
        self.cycle = 0
        self.history = {}

    def idle(self, cycles):
        self.cycle += cycles

    def quad(self, qx, qy, mask, last, tile_number, depths):
        if self.tile is None:
            self.tile = model.Tile(self.next_slot, self.registers.clear_depth)
            self.next_slot ^= 1
            self.history = {}
        tile = self.tile
        word = (qy, qx >> 2)
        texels = [(8 * (qx >> 2) + n, 2 * qy + row) for n in range(8) for row in range(2)]
        before = {(x, y): tile.texels[y][x] for x, y in texels}

        # the earlier write is lost only if this quad writes its stale word back
        earlier = self.history.get(self.cycle - self.distance)
        if earlier and earlier[0] == word and not last:
            for (x, y), value in earlier[1].items():
                tile.texels[y][x] = value
        passed, beats = super().quad(qx, qy, mask, last, tile_number, depths)
        if not passed:
            for (x, y), value in before.items():
                tile.texels[y][x] = value
        else:
            self.history[self.cycle] = (word, before)
        self.cycle += 1
        return passed, beats


class EntryKeepingDepth(model.DepthBackend):
    """Keeps the last written word of a slot across a reopening and merges it into the first write there."""

    def __init__(self, registers):
        super().__init__(registers)
        self.entries = {}

    def quad(self, qx, qy, mask, last, tile_number, depths):
        if self.tile is None:
            self.tile = model.Tile(self.next_slot, self.registers.clear_depth)
            self.next_slot ^= 1
        tile = self.tile
        word = (qy, qx >> 2)
        texels = [(8 * (qx >> 2) + n, 2 * qy + row) for n in range(8) for row in range(2)]
        before = {(x, y): tile.texels[y][x] for x, y in texels}

        stale = self.entries.get(tile.slot)
        if stale and stale[0] == word and stale[1] is not tile and not last:
            for (x, y), value in stale[2].items():
                tile.texels[y][x] = value
        passed, beats = super().quad(qx, qy, mask, last, tile_number, depths)
        if not passed:
            for (x, y), value in before.items():
                tile.texels[y][x] = value
        else:
            self.entries[tile.slot] = (word, tile, {(x, y): tile.texels[y][x] for x, y in texels})
        return passed, beats


class LiveClearDepth(model.DepthBackend):
    """Reads clear_depth live instead of capturing it when the slot opens."""

    def quad(self, qx, qy, mask, last, tile_number, depths):
        if self.tile is not None:
            self.tile.clear_depth = self.registers.clear_depth
        return super().quad(qx, qy, mask, last, tile_number, depths)


class EarlyBaseDepth(model.DepthBackend):
    """Captures resolve_base when the tile opens instead of at its closing beat."""

    def quad(self, qx, qy, mask, last, tile_number, depths):
        if self.tile is None:
            self.opening_base = self.registers.resolve_base
        live = self.registers.resolve_base
        self.registers.resolve_base = self.opening_base
        try:
            return super().quad(qx, qy, mask, last, tile_number, depths)
        finally:
            self.registers.resolve_base = live


class LateCaptureDepth(model.DepthBackend):
    """Takes clear_depth and resolve_base for the resolve only when the next tile starts."""

    def __init__(self, registers):
        super().__init__(registers)
        self.pending = None

    def finish(self):
        if self.pending is None:
            return []
        tile, tile_number = self.pending
        self.pending = None
        tile.clear_depth = self.registers.clear_depth
        return tile.beats(self.registers.resolve_base, tile_number)

    def quad(self, qx, qy, mask, last, tile_number, depths):
        beats = self.finish()
        if self.tile is None:
            self.tile = model.Tile(self.next_slot, self.registers.clear_depth)
            self.next_slot ^= 1
        tile = self.tile
        passed, _ = super().quad(qx, qy, mask, last, tile_number, depths)
        if last:
            self.pending = (tile, tile_number)
        return passed, beats


def replay_depth(records, backend_factory):
    registers = model.Registers()
    backend = backend_factory(registers)
    beats = []
    for kind, fields in records:
        if kind == "W":
            registers.write(*fields)
            if hasattr(backend, "idle"):
                backend.idle(100)
        elif kind == "G" and hasattr(backend, "idle"):
            backend.idle(fields[0])
        elif kind == "Q":
            _, new = backend.quad(*fields[:5], fields[5:])
            beats.extend([b.address, b.data, b.last] for b in new)
    if hasattr(backend, "finish"):
        beats.extend([b.address, b.data, b.last] for b in backend.finish())
    return beats


def replay_sampler(records, lookup, cache_factory=None):
    registers = model.Registers()
    memory = model.Memory()
    cache = cache_factory(registers, memory) if cache_factory else None
    results = []
    for kind, fields in records:
        if kind == "M":
            memory.set_line(*fields)
        elif kind == "W":
            if registers.write(*fields) and cache:
                cache.invalidate()
        elif kind == "L":
            lane, u, v, reference, tag = fields
            source = cache if cache else memory
            results.append([lane, lookup(registers, source, u, v, reference), tag])
    return results


class DirectMappedCache:
    """64 blocks of 8x8 texels, index {by[2:0], bx[2:0]}, filled from the base of the miss."""

    def __init__(self, registers, memory, use_tags=True, obey_invalidate=True):
        self.registers = registers
        self.memory = memory
        self.use_tags = use_tags
        self.obey_invalidate = obey_invalidate
        self.blocks = {}

    def invalidate(self):
        if self.obey_invalidate:
            self.blocks = {}

    def texel(self, address):
        offset = (address - self.registers.smap_base) & model.MASK32
        line, rest = divmod(offset, 128)
        by = ((line >> 11) << 2) | ((line >> 2) & 3)
        bx = (((line >> 4) & 0x7F) << 2) | (line & 3)
        index = ((by & 7) << 3) | (bx & 7)
        tag = ((by >> 3) << 6) | (bx >> 3)
        entry = self.blocks.get(index)
        if entry is None or (self.use_tags and entry[0] != tag):
            start = model.fill_address(self.registers.smap_base, bx, by)
            entry = (tag, [self.memory.texel(start + n * 2) for n in range(64)])
            self.blocks[index] = entry
        return entry[1][rest // 2]


class TagFollowingCache(DirectMappedCache):
    """One entry whose tag is rewritten by every fill of another index, its data kept."""

    def __init__(self, registers, memory, entry):
        super().__init__(registers, memory)
        self.entry = entry

    def texel(self, address):
        before = dict(self.blocks)
        value = super().texel(address)
        for index, block in self.blocks.items():
            if before.get(index) is not block and index != self.entry and self.entry in self.blocks:
                self.blocks[self.entry] = (block[0], self.blocks[self.entry][1])
        return value


def plain_lookup(registers, memory, u, v, reference):
    return model.Sampler(registers, memory).lookup(u, v, reference)


def swapped_lookup(registers, memory, u, v, reference):
    sampler = model.Sampler(registers, memory)
    _, weights = model.footprint(u, v)
    ref = model.reference16(reference, registers.bias)
    return sum(w for w, t in zip(weights, sampler.texels(u, v))
               if model.compare(registers.compare_function, t, ref))


def wrapping_bias_lookup(registers, memory, u, v, reference):
    sampler = model.Sampler(registers, memory)
    _, weights = model.footprint(u, v)
    ref = (model.d16(reference) + registers.bias) & 0xFFFF
    return sum(w for w, t in zip(weights, sampler.texels(u, v))
               if model.compare(registers.compare_function, ref, t))


def unshifted_lookup(registers, memory, u, v, reference):
    return model.Sampler(registers, memory).lookup((u + 128) & 0xFFFFF, (v + 128) & 0xFFFFF, reference)


EXACT_D16 = model.d16


def float32_d16(bits):
    """Conversion with the product rounded to FP32 before the final rounding."""
    exact = EXACT_D16(bits)
    if exact in (0, 65535):
        return exact
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    product = struct.unpack("<f", struct.pack("<f", value * 65535.0))[0]
    return round(product)


class CaseFiles(unittest.TestCase):
    NAMES = ("depth_convert.txt", "depth_forward.txt", "depth_slot_reuse.txt", "depth_regs.txt", "depth_traces.txt",
             "sampler_basic.txt", "sampler_miss.txt", "sampler_tags.txt")

    def test_files_are_current(self):
        generated = gen_cases.generate()
        self.assertEqual(sorted(generated), sorted(self.NAMES))
        for name, text in generated.items():
            with open(os.path.join(CASES, name)) as handle:
                self.assertEqual(handle.read(), text, name + " differs from model/gen_cases.py")

    def test_files_replay(self):
        for name in self.NAMES:
            self.assertIsNone(model.check_case(os.path.join(CASES, name)))

    def test_header_and_size(self):
        total = 0
        for name in self.NAMES:
            with open(os.path.join(CASES, name)) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], gen_cases.HEADER)
            records = [line.split()[0] for line in lines if not line.startswith("#")]
            kinds = set(records)
            if name.startswith("depth_"):
                self.assertLessEqual(kinds, set("WQGB"))
                self.assertEqual(records.count("B") % 128, 0)
            else:
                self.assertLessEqual(kinds, set("WLSRM"))
                self.assertEqual(records.count("L"), records.count("R"))
            total += len(lines)
        self.assertLess(total, 5000)

    def test_forward_case_sees_stale_words(self):
        records = load("depth_forward.txt")
        wanted = expectations(records, "B")
        self.assertEqual(replay_depth(records, model.DepthBackend), wanted)
        for distance in range(1, 5):
            with self.subTest(distance=distance):
                got = replay_depth(records, lambda r: StaleWordDepth(r, distance))
                self.assertNotEqual(got, wanted)

    def test_slot_reuse_case_sees_stale_entry(self):
        records = load("depth_slot_reuse.txt")
        self.assertNotEqual(replay_depth(records, EntryKeepingDepth), expectations(records, "B"))

    def test_regs_case_sees_live_values(self):
        records = load("depth_regs.txt")
        for backend in (LiveClearDepth, EarlyBaseDepth, LateCaptureDepth):
            with self.subTest(backend=backend.__name__):
                self.assertNotEqual(replay_depth(records, backend), expectations(records, "B"))

    def test_convert_case_sees_float_rounding(self):
        records = load("depth_convert.txt")
        original = model.d16
        try:
            model.d16 = float32_d16
            got = replay_depth(records, model.DepthBackend)
        finally:
            model.d16 = original
        self.assertNotEqual(got, expectations(records, "B"))

    def test_cache_is_transparent(self):
        for name in ("sampler_basic.txt", "sampler_miss.txt", "sampler_tags.txt"):
            records = load(name)
            self.assertEqual(replay_sampler(records, plain_lookup, DirectMappedCache),
                             expectations(records, "R"))

    def test_miss_case_sees_wrong_cache(self):
        records = load("sampler_miss.txt")
        wanted = expectations(records, "R")
        for options in ({"use_tags": False}, {"obey_invalidate": False}):
            with self.subTest(**options):
                factory = lambda registers, memory: DirectMappedCache(registers, memory, **options)
                self.assertNotEqual(replay_sampler(records, plain_lookup, factory), wanted)

    def test_tags_case_sees_a_tag_in_the_wrong_entry(self):
        records = load("sampler_tags.txt")
        wanted = expectations(records, "R")
        without_tags = lambda registers, memory: DirectMappedCache(registers, memory, use_tags=False)
        self.assertNotEqual(replay_sampler(records, plain_lookup, without_tags), wanted)
        for entry in range(64):
            with self.subTest(entry=entry):
                factory = lambda registers, memory: TagFollowingCache(registers, memory, entry)
                self.assertNotEqual(replay_sampler(records, plain_lookup, factory), wanted)

    def test_sampler_cases_see_wrong_lookups(self):
        for name in ("sampler_basic.txt", "sampler_miss.txt"):
            records = load(name)
            wanted = expectations(records, "R")
            for lookup in (swapped_lookup, wrapping_bias_lookup, unshifted_lookup):
                if name == "sampler_miss.txt" and lookup is wrapping_bias_lookup:
                    continue
                with self.subTest(case=name, lookup=lookup.__name__):
                    self.assertNotEqual(replay_sampler(records, lookup), wanted)


if __name__ == "__main__":
    unittest.main()
