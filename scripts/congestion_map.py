#!/usr/bin/env python3
"""Congestion map of a global route, from its route guides against the tracks of each gcell."""
import argparse
import math
import struct
import sys
import zlib

SCALE_TOP = 1.2
BANDS = [
    (0.1, (0, 0, 96)),
    (0.2, (0, 0, 176)),
    (0.3, (0, 64, 232)),
    (0.4, (0, 144, 255)),
    (0.5, (0, 200, 200)),
    (0.6, (0, 176, 72)),
    (0.7, (150, 210, 0)),
    (0.8, (255, 220, 0)),
    (0.9, (255, 140, 0)),
    (1.0, (224, 24, 0)),
]
OVER_COLOUR = (255, 255, 255)
OUTSIDE_COLOUR = (0, 0, 0)
MACRO_COLOUR = (175, 175, 175)
HALO_COLOUR = (125, 125, 125)
TEXT_COLOUR = (230, 230, 230)

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENT_KEYWORDS = ("PLACED", "FIXED", "COVER")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
CONTINUATIONS = ("+", "(", "NEW", ";")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW",
                  "COMPONENTMASKSHIFT")


class InputError(Exception):
    def __init__(self, path, line, message):
        super().__init__(message)
        self.path = path
        self.line = line
        self.message = message


def line_text(path, number):
    with open(path, errors="replace") as handle:
        for index, text in enumerate(handle, 1):
            if index == number:
                return text.rstrip("\n")
    return ""


# Tokens

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        quoted = False
        current = ""
        with open(path, errors="replace") as handle:
            for number, text in enumerate(handle, 1):
                if not quoted and '"' not in text:
                    if "#" in text:
                        text = text[:text.index("#")]
                    self.items.extend((token, number) for token in text.replace(";", " ; ").split())
                    continue
                for character in text:
                    if quoted:
                        current += character
                        quoted = character != '"'
                    elif character == '"':
                        current += character
                        quoted = True
                    elif character == "#":
                        break
                    elif character.isspace() or character == ";":
                        if current:
                            self.items.append((current, number))
                        current = ""
                        if character == ";":
                            self.items.append((";", number))
                    else:
                        current += character
                if current and not quoted:
                    self.items.append((current, number))
                    current = ""
        if quoted:
            raise InputError(path, number, "quoted string is not closed")
        self.position = 0

    def at_end(self):
        return self.position >= len(self.items)

    def line(self):
        if self.at_end():
            return self.items[-1][1] if self.items else 0
        return self.items[self.position][1]

    def fail(self, message, line=None):
        raise InputError(self.path, self.line() if line is None else line, message)

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][0] if index < len(self.items) else None

    def take(self, what="a token"):
        if self.at_end():
            self.fail(f"file ends where {what} was expected")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, word):
        line = self.line()
        token = self.take(f"'{word}'")
        if token != word:
            self.fail(f"expected '{word}', read '{token}'", line)

    def number(self):
        line = self.line()
        token = self.take("a number")
        try:
            return int(token)
        except ValueError:
            self.fail(f"expected a number, read '{token}'", line)

    def statement(self):
        start = self.line()
        words = []
        while True:
            if self.at_end():
                self.fail("statement has no closing ';'", start)
            token = self.take()
            if token == ";":
                return words, start
            words.append(token)


# LEF

class Library:
    def __init__(self):
        self.directions = {}
        self.routing_layers = []
        self.macros = {}


def skip_lef_block(tokens, name):
    start = tokens.line()
    while not tokens.at_end():
        if tokens.peek() == "END" and tokens.peek(1) == name:
            tokens.take()
            tokens.take()
            return
        tokens.take()
    tokens.fail(f"block '{name}' has no END {name}", start)


def read_lef_layer(tokens, library, name):
    kind = direction = None
    while True:
        if tokens.peek() == "END" and tokens.peek(1) == name:
            tokens.take()
            tokens.take()
            break
        words, line = tokens.statement()
        if words and words[0] == "TYPE":
            kind = words[1] if len(words) == 2 else tokens.fail("TYPE takes one word", line)
        elif words and words[0] == "DIRECTION":
            direction = words[1] if len(words) == 2 else tokens.fail("DIRECTION takes one word", line)
    if kind == "ROUTING":
        if direction not in ("HORIZONTAL", "VERTICAL"):
            tokens.fail(f"routing layer {name} has no DIRECTION HORIZONTAL or VERTICAL")
        library.directions[name] = direction
        library.routing_layers.append(name)


def read_lef_obstructions(tokens, macro):
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.take()
            return
        words, line = tokens.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1] if len(words) >= 2 else tokens.fail("LAYER without a name", line)
        elif words[0] == "RECT":
            values = words[3:] if len(words) > 2 and words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                tokens.fail("RECT needs a layer and four coordinates", line)
            try:
                x0, y0, x1, y1 = (float(value) for value in values)
            except ValueError:
                tokens.fail("RECT coordinates are not numbers", line)
            macro["obstructions"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "VIA"):
            tokens.fail(f"{words[0]} in an obstruction is not read by this script", line)


def read_lef_macro(tokens, library, name):
    macro = {"class": None, "size": None, "origin": (0.0, 0.0), "obstructions": []}
    start = tokens.line()
    while True:
        if tokens.at_end():
            tokens.fail(f"MACRO {name} has no END {name}", start)
        if tokens.peek() == "END" and tokens.peek(1) == name:
            tokens.take()
            tokens.take()
            break
        if tokens.peek() == "PIN":
            tokens.take()
            skip_lef_block(tokens, tokens.take("a pin name"))
            continue
        if tokens.peek() == "OBS":
            tokens.take()
            read_lef_obstructions(tokens, macro)
            continue
        words, line = tokens.statement()
        if not words:
            continue
        if words[0] == "CLASS":
            macro["class"] = words[1] if len(words) >= 2 else tokens.fail("CLASS without a value", line)
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail("SIZE must read 'SIZE w BY h'", line)
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except ValueError:
                tokens.fail("SIZE values are not numbers", line)
        elif words[0] == "ORIGIN":
            try:
                macro["origin"] = (float(words[1]), float(words[2]))
            except (ValueError, IndexError):
                tokens.fail("ORIGIN must hold two numbers", line)
    if macro["size"] is None:
        tokens.fail(f"MACRO {name} has no SIZE", start)
    library.macros[name] = macro


def read_lef(path, library):
    tokens = Tokens(path)
    while not tokens.at_end():
        keyword = tokens.peek()
        if keyword == "END" and tokens.peek(1) == "LIBRARY":
            return
        if keyword in ("LAYER", "MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            header_line = tokens.line()
            tokens.take()
            name = tokens.take("a name")
            while not tokens.at_end() and tokens.line() == header_line:
                tokens.take()
            if keyword == "LAYER":
                read_lef_layer(tokens, library, name)
            elif keyword == "MACRO":
                read_lef_macro(tokens, library, name)
            else:
                skip_lef_block(tokens, name)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.take()
            skip_lef_block(tokens, keyword)
        elif keyword == "BEGINEXT":
            while tokens.take("ENDEXT") != "ENDEXT":
                pass
        else:
            tokens.statement()


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {}
        self.gcell_grid = {}
        self.macros = []
        self.blockages = []


def read_point(tokens):
    tokens.expect("(")
    x = tokens.number()
    y = tokens.number()
    tokens.expect(")")
    return x, y


def read_die_area(tokens, layout):
    start = tokens.line()
    points = []
    while tokens.peek() == "(":
        line = tokens.line()
        tokens.take()
        x = tokens.take("a coordinate")
        y = tokens.take("a coordinate")
        if x == "*" and points:
            x = points[-1][0]
        if y == "*" and points:
            y = points[-1][1]
        try:
            points.append((int(x), int(y)))
        except ValueError:
            tokens.fail("DIEAREA point is not two integers", line)
        tokens.expect(")")
    tokens.expect(";")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        tokens.fail("DIEAREA needs two corners or a polygon", start)
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            tokens.fail("DIEAREA polygon is not rectilinear", start)
    layout.die = points


def read_tracks(tokens, layout):
    words, line = tokens.statement()
    if len(words) < 7 or words[0] not in ("X", "Y") or words[2] != "DO" or words[4] != "STEP":
        tokens.fail("TRACKS must read 'TRACKS X|Y start DO count STEP step [MASK n] LAYER name ...'", line)
    try:
        start, count, step = int(words[1]), int(words[3]), int(words[5])
    except ValueError:
        tokens.fail("TRACKS start, count or step is not an integer", line)
    rest = words[6:]
    if rest[:1] == ["MASK"]:
        rest = rest[3:] if len(rest) > 2 and rest[2] == "SAMEMASK" else rest[2:]
    if len(rest) < 2 or rest[0] != "LAYER":
        tokens.fail("TRACKS has no LAYER", line)
    for layer in rest[1:]:
        layout.tracks.setdefault((layer, words[0]), set()).update(start + step * index for index in range(count))


def read_gcell_grid(tokens, layout):
    words, line = tokens.statement()
    if len(words) != 6 or words[0] not in ("X", "Y") or words[2] != "DO" or words[4] != "STEP":
        tokens.fail("GCELLGRID must read 'GCELLGRID X|Y start DO count STEP step'", line)
    try:
        layout.gcell_grid.setdefault(words[0], []).append((int(words[1]), int(words[3]), int(words[5]), line))
    except ValueError:
        tokens.fail("GCELLGRID values are not integers", line)


def read_component(tokens, layout, library, line):
    name = tokens.take("a component name")
    model = tokens.take("a model name")
    if model in (";", "+"):
        tokens.fail("component has no model", line)
    place = orientation = None
    halo = (0, 0, 0, 0)
    while True:
        token = tokens.take("'+' or ';'")
        if token == ";":
            break
        if token != "+":
            tokens.fail(f"unexpected '{token}' in component {name}")
        keyword = tokens.take("a component keyword")
        if keyword in PLACEMENT_KEYWORDS:
            place = read_point(tokens)
            orientation = tokens.take("an orientation")
            if orientation not in ORIENTATIONS:
                tokens.fail(f"unknown orientation '{orientation}'")
        elif keyword == "UNPLACED":
            place = None
        elif keyword == "HALO":
            if tokens.peek() == "SOFT":
                tokens.take()
            halo = tuple(tokens.number() for _ in range(4))
        elif keyword in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            tokens.take(f"the value of {keyword}")
        elif keyword == "ROUTEHALO":
            for _ in range(3):
                tokens.take("a ROUTEHALO value")
        elif keyword == "PROPERTY":
            while tokens.peek() not in ("+", ";", None):
                tokens.take()
        elif keyword == "FOREIGN":
            tokens.take("a foreign name")
            read_point(tokens)
            tokens.take("an orientation")
        elif keyword == "GENERATE":
            while tokens.peek() not in ("+", ";", None):
                tokens.take()
        else:
            tokens.fail(f"unknown component keyword '{keyword}'")
    macro = library.macros.get(model)
    if macro is None:
        tokens.fail(f"model {model} of component {name} is in none of the LEF files", line)
    if macro["class"] != "BLOCK":
        return
    if place is None:
        tokens.fail(f"macro {name} is not placed", line)
    layout.macros.append({"name": name, "model": model, "place": place, "orientation": orientation, "halo": halo})


def read_blockage(tokens, layout, line):
    kind = tokens.take("LAYER or PLACEMENT")
    if kind not in ("LAYER", "PLACEMENT"):
        tokens.fail(f"blockage is neither LAYER nor PLACEMENT, read '{kind}'", line)
    layer = tokens.take("a layer name") if kind == "LAYER" else None
    while True:
        token = tokens.take("';'")
        if token == ";":
            return
        if token == "POLYGON":
            tokens.fail("POLYGON blockages are not read by this script")
        if token == "RECT":
            x0, y0 = read_point(tokens)
            x1, y1 = read_point(tokens)
            if layer is not None:
                layout.blockages.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def skip_item(tokens, line):
    previous = line
    while True:
        token = tokens.take("';'")
        token_line = tokens.items[tokens.position - 1][1]
        if token_line != previous and token not in CONTINUATIONS:
            tokens.fail(f"line inside an item begins with '{token}'", token_line)
        previous = token_line
        if token == ";":
            return


def read_section(tokens, layout, library, section):
    if section != "PROPERTYDEFINITIONS":
        header, line = tokens.statement()
        if len(header) != 1 or not header[0].isdigit():
            tokens.fail(f"{section} header must give a count", line)
    while True:
        line = tokens.line()
        token = tokens.take(f"END {section}")
        if token == "END":
            closing = tokens.take(section)
            if closing != section:
                tokens.fail(f"END {closing} inside {section}", line)
            return
        if section == "PROPERTYDEFINITIONS":
            tokens.position -= 1
            tokens.statement()
            continue
        if token != "-":
            tokens.fail(f"{section} item must begin with '-', read '{token}'", line)
        if section == "COMPONENTS":
            read_component(tokens, layout, library, line)
        elif section == "BLOCKAGES":
            read_blockage(tokens, layout, line)
        else:
            skip_item(tokens, line)


def read_def(path, library):
    tokens = Tokens(path)
    layout = Layout()
    while True:
        if tokens.at_end():
            tokens.fail("file ends before END DESIGN")
        line = tokens.line()
        keyword = tokens.take()
        if keyword == "END":
            closing = tokens.take("DESIGN")
            if closing != "DESIGN":
                tokens.fail(f"END {closing} outside its section", line)
            break
        if keyword == "UNITS":
            words, line = tokens.statement()
            if len(words) != 3 or words[:2] != ["DISTANCE", "MICRONS"] or not words[2].isdigit():
                tokens.fail("UNITS must read 'UNITS DISTANCE MICRONS n'", line)
            layout.units = int(words[2])
        elif keyword == "DIEAREA":
            read_die_area(tokens, layout)
        elif keyword == "TRACKS":
            read_tracks(tokens, layout)
        elif keyword == "GCELLGRID":
            read_gcell_grid(tokens, layout)
        elif keyword in DEF_SECTIONS:
            read_section(tokens, layout, library, keyword)
        elif keyword in DEF_STATEMENTS:
            tokens.statement()
        elif keyword == "BEGINEXT":
            while tokens.take("ENDEXT") != "ENDEXT":
                pass
        else:
            tokens.fail(f"unknown DEF statement '{keyword}'", line)
    for item, what in ((layout.units, "UNITS"), (layout.die, "DIEAREA")):
        if item is None:
            raise InputError(path, 0, f"no {what} statement")
    return layout


# Guides

def read_guides(path, layers):
    nets = {}
    other_layers = {}
    smallest = None
    box_count = net_boxes = number = 0
    net = None
    inside = False
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not inside:
                if not words and net is None:
                    continue
                if net is None:
                    if len(words) != 1 or words[0] in ("(", ")"):
                        raise InputError(path, number, "expected a net name")
                    net = words[0]
                    if net in nets:
                        raise InputError(path, number, f"net {net} appears twice")
                    nets[net] = []
                    net_boxes = 0
                elif words == ["("]:
                    inside = True
                else:
                    raise InputError(path, number, "expected '(' after the net name")
                continue
            if words == [")"]:
                if net_boxes == 0:
                    raise InputError(path, number, f"net {net} has no boxes")
                net, inside = None, False
                continue
            if len(words) != 5:
                raise InputError(path, number, "expected 'x0 y0 x1 y1 LAYER'")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError(path, number, "box coordinates are not integers")
            if x1 <= x0 or y1 <= y0:
                raise InputError(path, number, "box has no area")
            box_count += 1
            net_boxes += 1
            edge = min(x1 - x0, y1 - y0)
            smallest = edge if smallest is None else min(smallest, edge)
            if words[4] in layers:
                nets[net].append((words[4], x0, y0, x1, y1, number))
            else:
                other_layers[words[4]] = other_layers.get(words[4], 0) + 1
    if inside or net is not None:
        raise InputError(path, number, f"file ends inside net {net}")
    if box_count == 0:
        raise InputError(path, 0, "no guide boxes")
    return nets, other_layers, smallest, box_count


# Geometry

def die_rectangles(points):
    ys = sorted({y for _, y in points})
    edges = [(xa, min(ya, yb), max(ya, yb)) for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]) if xa == xb]
    rectangles = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def outside_rectangles(points):
    xs = [x for x, _ in points]
    left_edge, right_edge = min(xs), max(xs)
    inside = die_rectangles(points)
    rectangles = []
    for bottom, top in sorted({(rectangle[1], rectangle[3]) for rectangle in inside}):
        position = left_edge
        for left, _, right, _ in sorted(item for item in inside if (item[1], item[3]) == (bottom, top)):
            if left > position:
                rectangles.append((position, bottom, left, top))
            position = right
        if position < right_edge:
            rectangles.append((position, bottom, right_edge, top))
    return rectangles


def transform(rectangle, size, orientation):
    x0, y0, x1, y1 = rectangle
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (height - y, width - x),
        "FE": lambda x, y: (y, x),
    }[orientation]
    (ax, ay), (bx, by) = (mapping(x, y) for x, y in corners)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Grid:
    def __init__(self, origin_x, origin_y, extent_x, extent_y, size):
        self.origin_x, self.origin_y = origin_x, origin_y
        self.top_x, self.top_y = extent_x, extent_y
        self.size = size
        self.columns = max(1, (extent_x - origin_x) // size)
        self.rows = max(1, (extent_y - origin_y) // size)

    def column_bounds(self, column):
        left = self.origin_x + column * self.size
        return left, (self.top_x if column == self.columns - 1 else left + self.size)

    def row_bounds(self, row):
        bottom = self.origin_y + row * self.size
        return bottom, (self.top_y if row == self.rows - 1 else bottom + self.size)

    def column(self, x, upper=False):
        value = (x - self.origin_x - (1 if upper else 0)) // self.size
        return min(max(value, 0), self.columns - 1)

    def row(self, y, upper=False):
        value = (y - self.origin_y - (1 if upper else 0)) // self.size
        return min(max(value, 0), self.rows - 1)

    def on_grid_x(self, x):
        return (x - self.origin_x) % self.size == 0 or x == self.top_x

    def on_grid_y(self, y):
        return (y - self.origin_y) % self.size == 0 or y == self.top_y

    def add_overlap(self, target, x0, y0, x1, y1):
        for column in range(self.column(x0), self.column(x1, upper=True) + 1):
            left, right = self.column_bounds(column)
            width = min(right, x1) - max(left, x0)
            if width <= 0:
                continue
            for row in range(self.row(y0), self.row(y1, upper=True) + 1):
                bottom, top = self.row_bounds(row)
                height = min(top, y1) - max(bottom, y0)
                if height > 0:
                    target[row][column] += width * height

    def add_blocked_tracks(self, target, horizontal, x0, y0, x1, y1):
        for column in range(self.column(x0), self.column(x1, upper=True) + 1):
            left, right = self.column_bounds(column)
            for row in range(self.row(y0), self.row(y1, upper=True) + 1):
                bottom, top = self.row_bounds(row)
                if horizontal and x0 <= left and x1 >= right and min(top, y1) > max(bottom, y0):
                    target.setdefault((row, column), []).append((max(bottom, y0), min(top, y1)))
                elif not horizontal and y0 <= bottom and y1 >= top and min(right, x1) > max(left, x0):
                    target.setdefault((row, column), []).append((max(left, x0), min(right, x1)))


def covered_length(intervals):
    total = 0
    reach = None
    for low, high in sorted(intervals):
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return total


def zeros(grid, kind=int):
    return [[kind(0) for _ in range(grid.columns)] for _ in range(grid.rows)]


# Picture

DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "5": ("111", "100", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"),
}


def band_colour(ratio):
    for top, colour in BANDS:
        if ratio < top:
            return colour
    return OVER_COLOUR if ratio > BANDS[-1][0] else BANDS[-1][1]


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        raw.extend(row)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(OUTSIDE_COLOUR * width) for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            self.rows[y][3 * max(x0, 0):3 * min(x1, self.width)] = bytes(colour) * (min(x1, self.width) - max(x0, 0))

    def outline(self, x0, y0, x1, y1, colour, dotted=False):
        for x in range(x0, x1 + 1):
            if not dotted or x % 4 < 2:
                self.set(x, y0, colour)
                self.set(x, y1, colour)
        for y in range(y0, y1 + 1):
            if not dotted or y % 4 < 2:
                self.set(x0, y, colour)
                self.set(x1, y, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string:
            glyph = DIGITS[character]
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left, top = x + column * scale, y + row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += 4 * scale


# Main

def parse_adjustments(values):
    adjustments = {}
    for value in values:
        layer, _, number = value.partition("=")
        try:
            adjustment = float(number)
        except ValueError:
            sys.exit(f"congestion_map: error: --adjustment {value} is not LAYER=NUMBER")
        if not 0 <= adjustment < 1:
            sys.exit(f"congestion_map: error: --adjustment {value} is outside 0 to 1")
        if layer in adjustments:
            sys.exit(f"congestion_map: error: layer {layer} is adjusted twice")
        adjustments[layer] = adjustment
    return adjustments


def analyse(arguments):
    adjustments = parse_adjustments(arguments.adjustment)
    layers = list(adjustments)

    library = Library()
    for path in arguments.lef:
        read_lef(path, library)
    for layer in layers:
        if layer not in library.directions:
            sys.exit(f"congestion_map: error: {layer} is not a routing layer of the LEF files")
    layers.sort(key=library.routing_layers.index)
    layout = read_def(arguments.def_file, library)
    nets, other_layers, gcell_size, box_count = read_guides(arguments.guide, set(layers))
    lowest = library.routing_layers.index(layers[0])
    for layer in other_layers:
        if layer not in library.routing_layers:
            sys.exit(f"congestion_map: error: the guides use {layer}, which is no routing layer of the LEF files")
        if library.routing_layers.index(layer) > lowest:
            sys.exit(f"congestion_map: error: the guides use {layer}, which has no --adjustment")

    # Grid
    units = layout.units
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    grid = Grid(min(xs), min(ys), max(xs), max(ys), gcell_size)
    for axis, count in (("X", grid.columns), ("Y", grid.rows)):
        for start, lines, step, line in layout.gcell_grid.get(axis, []):
            if start != (grid.origin_x if axis == "X" else grid.origin_y) or step != gcell_size or lines != count:
                raise InputError(arguments.def_file, line, f"GCELLGRID disagrees with the guides' {count} gcells "
                                 f"of {gcell_size} along {axis}")

    # Area inside the die, and tracks closed by the outline, macro obstructions and blockages. A track
    # counts as closed in a gcell only where it is blocked along the whole gcell, so a macro edge takes
    # the tracks running into it but leaves those that reach its pins from outside.
    inside = zeros(grid)
    for rectangle in die_rectangles(layout.die):
        grid.add_overlap(inside, *rectangle)
    obstructions = [(layer, *rectangle) for rectangle in outside_rectangles(layout.die) for layer in layers]
    obstructed_layers = {}
    for macro in layout.macros:
        model = library.macros[macro["model"]]
        width, height = model["size"]
        origin_x, origin_y = model["origin"]
        px, py = macro["place"]
        for layer, x0, y0, x1, y1 in model["obstructions"]:
            local = transform((x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y), (width, height),
                              macro["orientation"])
            obstructed_layers.setdefault(macro["model"], set()).add(layer)
            obstructions.append((layer, px + round(local[0] * units), py + round(local[1] * units),
                                 px + round(local[2] * units), py + round(local[3] * units)))
    obstructions.extend(layout.blockages)
    blocked = {layer: {} for layer in layers}
    for layer, x0, y0, x1, y1 in obstructions:
        if layer in blocked:
            grid.add_blocked_tracks(blocked[layer], library.directions[layer] == "HORIZONTAL", x0, y0, x1, y1)

    # Capacity
    pitches = {}
    capacity = {}
    for layer in layers:
        horizontal = library.directions[layer] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        low, high = (grid.origin_y, grid.top_y) if horizontal else (grid.origin_x, grid.top_x)
        tracks = [track for track in layout.tracks.get((layer, axis), ()) if low <= track <= high]
        if not tracks:
            raise InputError(arguments.def_file, 0, f"no TRACKS {axis} on {layer}, its routing direction")
        pitch = (high - low) / len(tracks)
        pitches[layer] = pitch
        table = zeros(grid, float)
        for row in range(grid.rows):
            bottom, top = grid.row_bounds(row)
            for column in range(grid.columns):
                left, right = grid.column_bounds(column)
                across = (top - bottom) if horizontal else (right - left)
                open_length = across - covered_length(blocked[layer].get((row, column), ()))
                table[row][column] = max(0, open_length) / pitch * (1 - adjustments[layer])
        capacity[layer] = table

    # Demand
    demand = {layer: zeros(grid) for layer in layers}
    patch_demand = {layer: 0 for layer in layers}
    crossings = 0
    for net, boxes in nets.items():
        seen = {layer: set() for layer in layers}
        wired = {layer: set() for layer in layers}
        for layer, x0, y0, x1, y1, number in boxes:
            if x1 > grid.top_x or y1 > grid.top_y or x0 < grid.origin_x or y0 < grid.origin_y:
                raise InputError(arguments.guide, number, "box lies outside the DEF's die; "
                                 "is the DEF of the same layout?")
            if not (grid.on_grid_x(x0) and grid.on_grid_x(x1) and grid.on_grid_y(y0) and grid.on_grid_y(y1)):
                raise InputError(arguments.guide, number, f"box is off the {gcell_size} dbu gcell grid")
            first_row, last_row = grid.row(y0), grid.row(y1, upper=True)
            first_column, last_column = grid.column(x0), grid.column(x1, upper=True)
            patch = first_row == last_row and first_column == last_column
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    if inside[row][column] == 0:
                        raise InputError(arguments.guide, number, "box crosses a gcell wholly outside the die; "
                                         "is the DEF of the same layout?")
                    crossings += 1
                    through = (first_row < row < last_row) or (first_column < column < last_column)
                    if through and capacity[layer][row][column] == 0:
                        raise InputError(arguments.guide, number, f"box runs through a gcell where every {layer} "
                                         "track is closed; is the DEF of the same layout?")
                    seen[layer].add((row, column))
                    if not patch:
                        wired[layer].add((row, column))
                    if arguments.count == "boxes":
                        demand[layer][row][column] += 1
        for layer in layers:
            patch_demand[layer] += len(seen[layer] - wired[layer])
            if arguments.count != "boxes":
                for row, column in (wired if arguments.count == "wires" else seen)[layer]:
                    demand[layer][row][column] += 1

    return {
        "layers": layers, "adjustments": adjustments, "library": library, "layout": layout, "grid": grid,
        "inside": inside, "capacity": capacity, "demand": demand, "pitches": pitches, "nets": len(nets),
        "boxes": box_count, "crossings": crossings, "patch_demand": patch_demand, "other_layers": other_layers,
        "obstructed_layers": obstructed_layers,
    }


def ratio_of(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return math.inf if demand > 0 else None


def report(result, arguments):
    layers, grid, units = result["layers"], result["grid"], result["layout"].units
    capacity, demand, inside = result["capacity"], result["demand"], result["inside"]
    library, layout = result["library"], result["layout"]
    micron = 1.0 / units

    print(f"Congestion map of {arguments.guide}")
    print(f"  layout {arguments.def_file}, die {(grid.top_x - grid.origin_x) * micron:.3f} x "
          f"{(grid.top_y - grid.origin_y) * micron:.3f} um ({len(layout.die)} corners)")
    print("  Demand is counted from the route guides against track capacity. It is not the router's own")
    print("  figure, and the power grid's straps are not subtracted from the tracks.")
    counting = {
        "nets": "each net once per gcell and layer, however many of its guide boxes cross it",
        "boxes": "every guide box once in each gcell it crosses, also where boxes of one net overlap",
        "wires": "each net once per gcell and layer, from its boxes over two gcells or more\n"
                 "  (the single-gcell pin and via patches are left out)",
    }[arguments.count]
    print(f"  Counting: {counting}.")
    print(f"  {result['nets']} nets, {result['boxes']} boxes, {result['crossings']} box-gcell crossings "
          f"on {layers[0]} to {layers[-1]}")
    for layer, count in sorted(result["other_layers"].items()):
        print(f"  {count} boxes on {layer} are outside the routing layers and not counted")
    print(f"  gcell {grid.size * micron:.3f} um from the guides, {grid.columns} x {grid.rows} gcells "
          f"(the last column and row take the remainder of the die)")
    for macro in layout.macros:
        print(f"  macro {macro['name']} {macro['model']} at ({macro['place'][0] * micron:.3f}, "
              f"{macro['place'][1] * micron:.3f}) {macro['orientation']}, obstructs "
              f"{' '.join(sorted(result['obstructed_layers'].get(macro['model'], ())))}")
    print()

    # Layers
    print("Per layer: demand and capacity summed over the die, then the share of gcells with capacity that are")
    print("over 80% and over 100%. 'single' counts the gcells of each net reached only by its single-gcell boxes")
    print("(pin access, vias), 'closed' the gcells with demand and no open track.")
    print("layer  dir  pitch um  adjust  tracks/gcell  demand  single  capacity  usage  gcells   >80%    >100%  closed")
    for layer in layers:
        counted = over_80 = over_100 = blocked_demand = 0
        total_demand = sum(map(sum, demand[layer]))
        total_capacity = sum(map(sum, capacity[layer]))
        for row in range(grid.rows):
            for column in range(grid.columns):
                cap = capacity[layer][row][column]
                if cap > 0:
                    counted += 1
                    ratio = demand[layer][row][column] / cap
                    over_80 += ratio > 0.8
                    over_100 += ratio > 1.0
                elif demand[layer][row][column] > 0 and inside[row][column] > 0:
                    blocked_demand += 1
        full = grid.size / result["pitches"][layer] * (1 - result["adjustments"][layer])
        print(f"{layer:<6} {library.directions[layer][0]:<4} {result['pitches'][layer] * micron:8.4f}  "
              f"{result['adjustments'][layer]:6.2f}  {full:12.2f}  {total_demand:6d}  "
              f"{result['patch_demand'][layer]:6d}  "
              f"{total_capacity:8.0f}  {100 * total_demand / total_capacity:4.1f}%  {counted:6d}  "
              f"{100 * over_80 / counted:5.2f}%  {100 * over_100 / counted:5.2f}%  {blocked_demand:6d}")
    print()

    # Worst layer per gcell
    worst = [[None] * grid.columns for _ in range(grid.rows)]
    for row in range(grid.rows):
        for column in range(grid.columns):
            if inside[row][column] == 0:
                continue
            for layer in layers:
                ratio = ratio_of(demand[layer][row][column], capacity[layer][row][column])
                if ratio is not None and (worst[row][column] is None or ratio > worst[row][column]):
                    worst[row][column] = ratio
            if worst[row][column] is None:
                worst[row][column] = 0.0
    in_die = [value for line in worst for value in line if value is not None]
    print(f"gcells in the die {len(in_die)}, worst layer over 80% in {sum(v > 0.8 for v in in_die)} "
          f"({100 * sum(v > 0.8 for v in in_die) / len(in_die):.2f}%), over 100% in {sum(v > 1.0 for v in in_die)} "
          f"({100 * sum(v > 1.0 for v in in_die) / len(in_die):.2f}%)")
    print()

    # Windows
    size = arguments.window
    windows = []
    for row in range(grid.rows - size + 1):
        for column in range(grid.columns - size + 1):
            best = None
            for layer in layers:
                window_demand = window_capacity = 0
                for inner_row in range(row, row + size):
                    line_demand = demand[layer][inner_row]
                    line_capacity = capacity[layer][inner_row]
                    for inner_column in range(column, column + size):
                        window_demand += line_demand[inner_column]
                        window_capacity += line_capacity[inner_column]
                ratio = ratio_of(window_demand, window_capacity)
                if ratio is not None and (best is None or ratio > best[0]):
                    best = (ratio, layer, window_demand, window_capacity)
            if best is not None:
                windows.append((best, row, column))
    windows.sort(key=lambda item: -item[0][0])
    chosen = []
    for best, row, column in windows:
        if all(abs(row - other_row) >= size or abs(column - other_column) >= size
               for _, other_row, other_column in chosen):
            chosen.append((best, row, column))
            if len(chosen) == arguments.worst:
                break
    print(f"Worst {size} x {size} gcell windows (demand and capacity summed over the window, worst layer, no overlap)")
    print("   box um                                   layer  demand  capacity  ratio")
    for (ratio, layer, window_demand, window_capacity), row, column in chosen:
        left, _ = grid.column_bounds(column)
        _, right = grid.column_bounds(column + size - 1)
        bottom, _ = grid.row_bounds(row)
        _, top = grid.row_bounds(row + size - 1)
        box = f"({left * micron:7.3f}, {bottom * micron:7.3f}) ({right * micron:7.3f}, {top * micron:7.3f})"
        print(f"   {box:<40} {layer:<6} {window_demand:6d}  {window_capacity:8.1f}  {ratio:5.2f}")
    print()

    # Picture
    scale = arguments.pixels
    legend_height = 34
    width, height = grid.columns * scale, grid.rows * scale
    canvas = Canvas(width, height + legend_height)
    for row in range(grid.rows):
        top = height - (row + 1) * scale
        for column in range(grid.columns):
            left, right = grid.column_bounds(column)
            bottom, upper = grid.row_bounds(row)
            area = (right - left) * (upper - bottom)
            if worst[row][column] is None or inside[row][column] * 2 < area:
                continue
            canvas.fill(column * scale, top, (column + 1) * scale, top + scale, band_colour(worst[row][column]))

    def to_pixel(x, y):
        return (round((x - grid.origin_x) / grid.size * scale),
                height - 1 - round((y - grid.origin_y) / grid.size * scale))

    for macro in layout.macros:
        model = library.macros[macro["model"]]
        placed = transform((0, 0, model["size"][0], model["size"][1]), model["size"], macro["orientation"])
        px, py = macro["place"]
        x0, y0 = px + round(placed[0] * units), py + round(placed[1] * units)
        x1, y1 = px + round(placed[2] * units), py + round(placed[3] * units)
        left, bottom, right, top = macro["halo"]
        ax, ay = to_pixel(x0 - left, y0 - bottom)
        bx, by = to_pixel(x1 + right, y1 + top)
        canvas.outline(ax, by, bx, ay, HALO_COLOUR, dotted=True)
        ax, ay = to_pixel(x0, y0)
        bx, by = to_pixel(x1, y1)
        canvas.outline(ax, by, bx, ay, MACRO_COLOUR)
        canvas.outline(ax + 1, by + 1, bx - 1, ay - 1, MACRO_COLOUR)

    # Legend, one swatch per 0.1 from 0 to the top of the scale
    swatch = max(12, min(40, width // 16))
    steps = round(SCALE_TOP / 0.1)
    base = height + 4
    for step in range(steps):
        canvas.fill(8 + step * swatch, base, 8 + (step + 1) * swatch, base + 12, band_colour(step * 0.1 + 0.05))
    for value in ("0", "0.5", "1.0", "1.2"):
        position = 8 + round(float(value) / 0.1) * swatch
        canvas.fill(position, base + 12, position + 1, base + 16, TEXT_COLOUR)
        canvas.text(position - (len(value) * 8 - 2) // 2, base + 18, value, TEXT_COLOUR)
    write_png(arguments.png, canvas.rows, canvas.width, canvas.height)

    print(f"Picture {arguments.png}: {scale} pixels a gcell, north up, worst layer's demand/capacity per gcell")
    print("  colour scale (demand/capacity):")
    low = 0.0
    for top, colour in BANDS:
        print(f"    {low:.1f} to {top:.1f}  rgb{colour}")
        low = top
    print(f"    above {BANDS[-1][0]:.1f}  white (the legend bar runs to {SCALE_TOP})")
    print("  outside the die black, macros outlined in grey, their halos dotted in dark grey")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="route guides written by write_guides")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEF files, every model of the DEF included")
    parser.add_argument("--adjustment", action="append", required=True, metavar="LAYER=VALUE",
                        help="the router's layer adjustment; the layers given are the ones counted")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=4, help="pixels a gcell")
    parser.add_argument("--window", type=int, default=4, help="window edge in gcells")
    parser.add_argument("--worst", type=int, default=10, help="windows listed")
    # Single-gcell boxes are left out by default. They are the pin-access and via patches that
    # write_guides adds at each end of a segment, and the layer adjustments already keep tracks for them.
    parser.add_argument("--count", choices=("wires", "nets", "boxes"), default="wires",
                        help="wires: each net once per gcell and layer, from boxes over two gcells or more "
                             "(default); nets: the same with single-gcell boxes; boxes: every box in every gcell")
    arguments = parser.parse_args()
    try:
        report(analyse(arguments), arguments)
    except InputError as error:
        where = f"{error.path}:{error.line}" if error.line else error.path
        print(f"congestion_map: error: {where}: {error.message}", file=sys.stderr)
        if error.line:
            print(f"    {line_text(error.path, error.line)}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"congestion_map: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
