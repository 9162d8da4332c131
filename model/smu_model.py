#!/usr/bin/env python3
"""Bit-exact transaction model of the Gironde-SMU depth backend, compare sampler and registers."""

import sys

MASK32 = 0xFFFFFFFF
D16_MAX = 0xFFFF
TILE_SIZE = 32
BEATS_PER_TILE = 128

COMPARE_NAMES = ("never", "less", "equal", "lequal", "greater", "notequal", "gequal", "always")


def d16(bits):
    bits &= MASK32
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    # infinities and NaN
    if exponent == 0xFF:
        if fraction:
            return 0
        return 0 if sign else D16_MAX

    # zeros and negatives
    if sign or (exponent == 0 and fraction == 0):
        return 0

    # value = mantissa * 2^-shift
    if exponent == 0:
        mantissa = fraction
        shift = 149
    else:
        mantissa = fraction | 0x800000
        shift = 150 - exponent
    if shift <= 0 or mantissa >= (1 << shift):
        return D16_MAX

    # round half to even of value * 65535
    product = mantissa * D16_MAX
    quotient = product >> shift
    remainder = product - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def compare(function, reference, texel):
    function &= 7
    if function == 0:
        return False
    if function == 1:
        return reference < texel
    if function == 2:
        return reference == texel
    if function == 3:
        return reference <= texel
    if function == 4:
        return reference > texel
    if function == 5:
        return reference != texel
    if function == 6:
        return reference >= texel
    return True


def saturate16(value):
    return max(0, min(D16_MAX, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def reference16(reference_bits, bias):
    return saturate16(d16(reference_bits) + signed16(bias))


# Addresses

def resolve_address(base, tile, block, row):
    return (base + tile * 2048 + block * 128 + row * 16) & MASK32


def block_offset(bx, by):
    by_high = (by >> 2) & 0x7F
    bx_high = (bx >> 2) & 0x7F
    return (by_high << 11) | (bx_high << 4) | ((by & 3) << 2) | (bx & 3)


def fill_address(base, bx, by):
    return (base + block_offset(bx, by) * 128) & MASK32


def texel_address(base, x, y):
    return (fill_address(base, x >> 3, y >> 3) + (y & 7) * 16 + (x & 7) * 2) & MASK32


# Sampler footprint

def footprint(u, v):
    origin_u = (u - 128) & 0xFFFFF
    origin_v = (v - 128) & 0xFFFFF
    x0 = origin_u >> 8
    y0 = origin_v >> 8
    fu = origin_u & 0xFF
    fv = origin_v & 0xFF
    x1 = (x0 + 1) & 0xFFF
    y1 = (y0 + 1) & 0xFFF
    taps = ((x0, y0), (x1, y0), (x0, y1), (x1, y1))
    weights = ((256 - fu) * (256 - fv), fu * (256 - fv), (256 - fu) * fv, fu * fv)
    return taps, weights


# Registers

class Registers:
    ID = 0
    CONTROL = 1
    CLEAR_DEPTH = 2
    BIAS = 3
    RESOLVE_BASE = 4
    SMAP_BASE = 5
    CACHE_CONTROL = 6
    STATUS = 7

    CONTROL_MASK = 0x00000F71
    BASE_MASK = 0xFFFFFFF0

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.control = 0x00000830
        self.clear_depth = 0xFFFF
        self.bias = 0
        self.resolve_base = 0
        self.smap_base = 0
        self.stray_fill = False

    @property
    def depth_leq(self):
        return bool(self.control & 1)

    @property
    def compare_function(self):
        return (self.control >> 4) & 7

    @property
    def resolve_share(self):
        share = (self.control >> 8) & 0xF
        return share if share else 1

    def read(self, address):
        address &= 0x3F
        if address == self.ID:
            return 0x534D5510 | (self.lanes & 0xF)
        if address == self.CONTROL:
            return self.control
        if address == self.CLEAR_DEPTH:
            return self.clear_depth
        if address == self.BIAS:
            return self.bias
        if address == self.RESOLVE_BASE:
            return self.resolve_base
        if address == self.SMAP_BASE:
            return self.smap_base
        # Slot, resolve and fill busy bits depend on timing. The model is always idle,
        # so only the sticky stray-beat bit can read 1.
        if address == self.STATUS:
            return 0x10 if self.stray_fill else 0
        return 0

    def write(self, address, data):
        """Apply a write and return True when it invalidates the cache."""
        address &= 0x3F
        data &= MASK32
        if address == self.CONTROL:
            self.control = data & self.CONTROL_MASK
        elif address == self.CLEAR_DEPTH:
            self.clear_depth = data & 0xFFFF
        elif address == self.BIAS:
            self.bias = data & 0xFFFF
        elif address == self.RESOLVE_BASE:
            self.resolve_base = data & self.BASE_MASK
        elif address == self.SMAP_BASE:
            self.smap_base = data & self.BASE_MASK
            return True
        elif address == self.CACHE_CONTROL:
            return bool(data & 1)
        elif address == self.STATUS:
            if data & 0x10:
                self.stray_fill = False
        return False

    def fill_beat_without_request(self):
        self.stray_fill = True


# Depth backend

class Beat:
    __slots__ = ("address", "data", "last")

    def __init__(self, address, data, last):
        self.address = address
        self.data = data
        self.last = last

    def __eq__(self, other):
        return (self.address, self.data, self.last) == (other.address, other.data, other.last)

    def __repr__(self):
        return "Beat(%08x, %032x, %d)" % (self.address, self.data, self.last)


class Tile:
    def __init__(self, slot, clear_depth):
        self.slot = slot
        self.clear_depth = clear_depth
        self.texels = [[None] * TILE_SIZE for _ in range(TILE_SIZE)]

    def value(self, x, y):
        stored = self.texels[y][x]
        return self.clear_depth if stored is None else stored

    def beats(self, base, tile_number):
        beats = []
        for block in range(16):
            bx = block & 3
            by = block >> 2
            for row in range(8):
                y = 8 * by + row
                data = 0
                for n in range(8):
                    data |= self.value(8 * bx + n, y) << (16 * n)
                address = resolve_address(base, tile_number, block, row)
                beats.append(Beat(address, data, int(block == 15 and row == 7)))
        return beats


class DepthBackend:
    def __init__(self, registers):
        self.registers = registers
        self.reset()

    def reset(self):
        """Core reset: the open tile and every unsent beat are dropped, slot 0 opens next."""
        self.next_slot = 0
        self.tile = None

    def quad(self, qx, qy, mask, last, tile_number, depths):
        """Test one quad, return (pass mask, resolve beats of the tile it closes or [])."""
        if self.tile is None:
            self.tile = Tile(self.next_slot, self.registers.clear_depth)
            self.next_slot ^= 1

        leq = self.registers.depth_leq
        passed = 0
        for lane in range(4):
            if not (mask >> lane) & 1:
                continue
            x = 2 * (qx & 15) + (lane & 1)
            y = 2 * (qy & 15) + (lane >> 1)
            new = d16(depths[lane])
            stored = self.tile.value(x, y)
            if new < stored or (leq and new == stored):
                self.tile.texels[y][x] = new
                passed |= 1 << lane

        beats = []
        if last:
            beats = self.tile.beats(self.registers.resolve_base, tile_number & 0x3FFF)
            self.tile = None
        return passed, beats


# Fabric memory and sampler

def formula16(address):
    return ((address >> 1) * 0x9E37 + 0x1234) & 0xFFFF


class Memory:
    def __init__(self):
        self.lines = {}

    def set_line(self, address, data):
        if address & 15:
            raise ValueError("line address %x is not 16-byte aligned" % address)
        self.lines[address & MASK32] = data & ((1 << 128) - 1)

    def texel(self, address):
        address &= MASK32
        line = self.lines.get(address & ~15 & MASK32)
        if line is None:
            return formula16(address)
        return (line >> (8 * (address & 15))) & 0xFFFF

    def line(self, address):
        data = 0
        for n in range(8):
            data |= self.texel(address + 2 * n) << (16 * n)
        return data


class Sampler:
    """The cache never changes a result, so lookups read the fabric memory directly."""

    def __init__(self, registers, memory):
        self.registers = registers
        self.memory = memory

    def texels(self, u, v):
        taps, _ = footprint(u, v)
        base = self.registers.smap_base
        return [self.memory.texel(texel_address(base, x, y)) for x, y in taps]

    def lookup(self, u, v, reference_bits):
        _, weights = footprint(u, v)
        texels = self.texels(u, v)
        reference = reference16(reference_bits, self.registers.bias)
        function = self.registers.compare_function
        visibility = 0
        for weight, texel in zip(weights, texels):
            if compare(function, reference, texel):
                visibility += weight
        return visibility


class ResultPort:
    """tex_rsp_vis and tex_rsp_tag of one lane, also in the cycles without a result.

    Values are (visibility, tag) pairs. None stands for a value that is not defined.
    """

    def __init__(self):
        self.held = None
        self.waiting = []
        self.choices = None

    def accept(self, visibility, tag):
        self.waiting.append((visibility, tag))

    def show(self):
        """The lane shows its next result, transferred or not."""
        self.held = self.waiting.pop(0)
        self.choices = None
        return self.held

    def core_reset(self):
        """The lane may keep its last result or take the oldest waiting one's values."""
        if self.held is not None:
            self.choices = [self.held] + self.waiting[:1]
        self.waiting = []

    def idle(self, values):
        """Judge the values of a cycle without a result: False breaks the rule."""
        if self.choices is not None:
            allowed = values in self.choices
            if allowed:
                self.held = values
            self.choices = None
            return allowed
        return self.held is None or values == self.held


class Block:
    def __init__(self, lanes=2):
        self.registers = Registers(lanes)
        self.depth = DepthBackend(self.registers)
        self.memory = Memory()
        self.sampler = Sampler(self.registers, self.memory)

    def core_reset(self):
        """Registers, slots and the open tile return to reset. The fabric memory is outside."""
        self.registers.reset()
        self.depth.reset()


# Case files

def parse_case(lines):
    records = []
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            records.append((fields[0], [int(field, 16) for field in fields[1:]]))
        except ValueError:
            raise ValueError("line %d: bad number in %r" % (number, text))
    return records


RECORD_FIELDS = {"W": 2, "Q": 9, "G": 1, "B": 3, "L": 5, "S": 0, "R": 3, "M": 2}


def expected_records(records, lanes=2):
    """Replay the stimulus of a case and return its expectation records in file order."""
    block = Block(lanes)
    registers = block.registers
    expected = []
    stimulus_seen = False
    for kind, fields in records:
        if kind not in RECORD_FIELDS:
            raise ValueError("unknown record %s" % kind)
        if len(fields) != RECORD_FIELDS[kind]:
            raise ValueError("record %s has %d fields" % (kind, len(fields)))
        if kind == "M":
            if stimulus_seen:
                raise ValueError("M record after stimulus")
            block.memory.set_line(fields[0], fields[1])
            continue
        stimulus_seen = True
        if kind == "W":
            registers.write(fields[0], fields[1])
        elif kind == "Q":
            qx, qy, mask, last, tile = fields[:5]
            _, beats = block.depth.quad(qx, qy, mask, last, tile, fields[5:])
            expected.extend(("B", [b.address, b.data, b.last]) for b in beats)
        elif kind == "L":
            lane, u, v, reference, tag = fields
            expected.append(("R", [lane, block.sampler.lookup(u, v, reference), tag]))
    return expected


def format_record(record):
    return " ".join([record[0]] + ["%x" % field for field in record[1]])


def check_case(path, lanes=2):
    with open(path) as handle:
        records = parse_case(handle)
    found = [r for r in records if r[0] in ("B", "R")]
    wanted = expected_records(records, lanes)
    if len(found) != len(wanted):
        return "%s: %d expectations, model gives %d" % (path, len(found), len(wanted))
    for index, (have, want) in enumerate(zip(found, wanted)):
        if have != want:
            return "%s: expectation %d is %s, model gives %s" % (
                path, index, format_record(have), format_record(want))
    return None


def main(paths):
    failures = 0
    for path in paths:
        error = check_case(path)
        if error:
            print("FAIL", error)
            failures += 1
        else:
            print("ok", path)
    return 1 if failures or not paths else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
