#!/usr/bin/env python3
"""Masks that differ between two DEFs of one block: wires and vias by layer, and the placed cells."""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Pin shape corners turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def read_tech(path):
    """Routing and cut layers in stack order, the routing layers alone, and the layers of each fixed via."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    layers = []
    routing = set()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.MULTILINE)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append(name)
        if kind and kind.group(1) == "ROUTING":
            routing.add(name)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        vias[name] = (tuple(dict.fromkeys(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.MULTILINE))),
                      " ".join(body.split()))
    if not layers:
        raise ParseError(f"{path} defines no routing or cut layer")
    return layers, routing, vias


def sections(path):
    """Statements of each section that holds shapes, checked against the counts that the DEF gives."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {getattr(error, 'strerror', None) or error}") from error
    if not re.search(r"^END DESIGN\s*$", text, re.MULTILINE):
        raise ParseError(f"{path} has no END DESIGN, so it is truncated")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        raise ParseError(f"{path} gives no database units")
    found = {"units": int(units.group(1))}
    for name in SECTIONS:
        head = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.MULTILINE | re.DOTALL)
        if head is None:
            if re.search(rf"^{name} ", text, re.MULTILINE):
                raise ParseError(f"{path}: section {name} has no end")
            found[name] = []
            continue
        statements = [statement.split() for statement in head.group(2).split(";")]
        statements = [words for words in statements if words]
        if any(words[0] != "-" for words in statements):
            bad = next(words for words in statements if words[0] != "-")
            raise ParseError(f"{path}: section {name} holds '{' '.join(bad[:6])}', not a statement")
        if len(statements) != int(head.group(1)):
            raise ParseError(f"{path}: section {name} gives {head.group(1)} items and holds {len(statements)}")
        found[name] = statements
    return found


def number(word, path):
    try:
        return int(word)
    except ValueError as error:
        raise ParseError(f"{path}: '{word}' is not a coordinate") from error


def point(words, index, last, path):
    """A ( x y [ext] ) at words[index], with * for the last point's value: the point and the index after it."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"{path}: point {' '.join(words[index:end + 1])} cannot be read")
    x = last[0] if values[0] == "*" and last else number(values[0], path)
    y = last[1] if values[1] == "*" and last else number(values[1], path)
    extension = None if len(values) == 2 else (last[2] if values[2] == "*" and last else number(values[2], path))
    return (x, y, extension), end + 1


class Shapes:
    """Shapes by layer and by kind of owner (regular nets, special nets, pins), as counted keys."""

    def __init__(self, path, via_layers, routing):
        self.path = path
        self.via_layers = via_layers
        self.routing = routing
        self.shapes = collections.defaultdict(collections.Counter)

    def add(self, kind, layer, *key):
        self.shapes[(kind, layer)][key] += 1

    def via(self, kind, name, orientation, x, y, mask):
        if name not in self.via_layers:
            raise ParseError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")
        layers, definition = self.via_layers[name]
        for layer in layers:
            self.add(kind, layer, "via", definition, orientation, x, y, mask)
        return layers

    def route(self, kind, words, index, rule=None):
        """One wire path from its layer name on, up to the next NEW or option: the index after it."""
        layer = words[index]
        index += 1
        width = rule
        extra = []
        if kind == "special":
            # A special wire gives its width, then its shape, which is no geometry, and its style
            width = number(words[index], self.path)
            index += 1
            while words[index:index + 1] == ["+"] and words[index + 1:index + 2] in (["SHAPE"], ["STYLE"]):
                if words[index + 1] == "STYLE":
                    extra = ["STYLE", words[index + 2]]
                index += 3
        last = None
        mask = None
        previous, orientation = None, "N"
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                place, index = point(words, index, last, self.path)
                if last is not None and place != last:
                    ends = sorted([last, place])
                    self.add(kind, layer, "wire", width, *extra, *ends, mask)
                last = place
                mask = None
            elif word == "VIRTUAL":
                last, index = point(words, index + 1, last, self.path)
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                extra = [word, words[index + 1]]
                index += 2
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "RECT":
                if last is None:
                    raise ParseError(f"{self.path}: RECT before any point on {layer}")
                corners = [number(value, self.path) for value in words[index + 2:index + 6]]
                self.add(kind, layer, "rect", last[0] + corners[0], last[1] + corners[1],
                         last[0] + corners[2], last[1] + corners[3], mask)
                index += 7
                mask = None
            elif word == "DO":
                # A via array: DO columns BY rows STEP x y, repeating the via before it
                if previous is None:
                    raise ParseError(f"{self.path}: via array on {layer} follows no via")
                columns, rows = number(words[index + 1], self.path), number(words[index + 3], self.path)
                step_x, step_y = number(words[index + 5], self.path), number(words[index + 6], self.path)
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            self.via(kind, previous, orientation, last[0] + column * step_x,
                                     last[1] + row * step_y, mask)
                index += 7
            else:
                if last is None:
                    raise ParseError(f"{self.path}: '{word}' on {layer} comes before any point")
                previous = word
                orientation = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                layers = self.via(kind, word, orientation, last[0], last[1], mask)
                other = [name for name in layers if name != layer and name in self.routing]
                layer = other[-1] if other else layer
                mask = None
        return index

    def net(self, kind, words):
        """Every shape of a NETS or SPECIALNETS statement."""
        index = 2
        rule = None
        for place in range(len(words) - 2):
            if words[place:place + 2] == ["+", "NONDEFAULTRULE"]:
                rule = words[place + 2]
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"{self.path}: net {words[1]} holds '{words[index]}' where an option belongs")
            key = words[index + 1] if index + 1 < len(words) else ""
            index += 2
            if key in ROUTE_STARTS or key == "SHIELD":
                if key == "SHIELD":
                    index += 1
                while True:
                    index = self.route(kind, words, index, rule)
                    if index < len(words) and words[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key == "NONDEFAULTRULE":
                index += 1
            elif key == "RECT" and kind == "special":
                layer = words[index]
                index += 1
                mask = None
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = words[index + 2]
                    index += 3
                first, index = point(words, index, None, self.path)
                second, index = point(words, index, first, self.path)
                self.add(kind, layer, "rect", *first[:2], *second[:2], mask)
            elif key in ("POLYGON", "VIA") and kind == "special":
                start = index
                while index < len(words) and words[index] != "+":
                    index += 1
                body = words[start:index]
                if key == "POLYGON":
                    self.add(kind, body[0], "polygon", *body[1:])
                else:
                    name, rest = body[0], body[1:]
                    orientation = rest.pop(0) if rest and rest[0] in ORIENTATIONS else "N"
                    coordinates = [word for word in rest if word not in "()"]
                    for x, y in zip(coordinates[::2], coordinates[1::2]):
                        self.via(kind, name, orientation, number(x, self.path), number(y, self.path), None)
            elif key in ("SUBNET", "VPIN"):
                raise ParseError(f"{self.path}: net {words[1]} has a {key}, which this script does not read")
            else:
                while index < len(words) and words[index] != "+":
                    index += 1


def read_design(path, routing, tech_vias):
    found = sections(path)
    units = found["units"]
    via_layers = dict(tech_vias)
    for words in found["VIAS"]:
        text = " ".join(words[2:])
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers = (rule.group(1), rule.group(2), rule.group(3)) if rule else \
            tuple(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (?:\+ MASK \d+ )?(\S+)", text)))
        if not layers:
            raise ParseError(f"{path}: via {words[1]} names no layer")
        via_layers[words[1]] = (layers, text)

    shapes = Shapes(path, via_layers, routing)
    for words in found["SPECIALNETS"]:
        shapes.net("special", words)
    for words in found["NETS"]:
        shapes.net("regular", words)

    # Pin shapes, turned and placed
    for words in found["PINS"]:
        text = " ".join(words)
        for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                                              r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                first = turn(int(corners[0]), int(corners[1]))
                second = turn(int(corners[2]), int(corners[3]))
                shapes.add("pins", layer, "rect", x + min(first[0], second[0]), y + min(first[1], second[1]),
                           x + max(first[0], second[0]), y + max(first[1], second[1]))

    # Metal fill, counted with the special nets
    for words in found["FILLS"]:
        text = " ".join(words)
        layer = re.search(r"- LAYER (\S+)", text)
        if layer:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.add("special", layer.group(1), "fill", *map(int, box))

    cells = collections.Counter()
    for words in found["COMPONENTS"]:
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else ("unplaced",)
        cells[(words[2],) + where] += 1
    if not cells:
        raise ParseError(f"{path} places no cell")
    return {"units": units, "shapes": shapes.shapes, "cells": cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the changed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", help="also write the table here")
    args = parser.parse_args()

    try:
        layers, routing, vias = read_tech(args.tech_lef)
        base = read_design(args.base, routing, vias)
        eco = read_design(args.eco, routing, vias)
    except ParseError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if base["units"] != eco["units"]:
        print(f"FAIL database units {base['units']} in {args.base}, {eco['units']} in {args.eco}")
        sys.exit(1)

    def difference(before, after):
        return sum((after - before).values()), sum((before - after).values())

    unknown = sorted({layer for design in (base, eco) for _, layer in design["shapes"]} - set(layers))
    lines = [f"masks of {args.eco} against {args.base}",
             f"{'layer':6} {'regular added':>13} {'removed':>8} {'special added':>13} {'removed':>8} "
             f"{'pins added':>10} {'removed':>8}  mask"]
    changed = []
    for layer in layers + unknown:
        counts = []
        for kind in ("regular", "special", "pins"):
            counts += difference(base["shapes"].get((kind, layer), collections.Counter()),
                                 eco["shapes"].get((kind, layer), collections.Counter()))
        if any(counts):
            changed.append(layer)
        lines.append(f"{layer:6} {counts[0]:13d} {counts[1]:8d} {counts[2]:13d} {counts[3]:8d} {counts[4]:10d} "
                     f"{counts[5]:8d}  {'changed' if any(counts) else 'held'}")
    added, removed = difference(base["cells"], eco["cells"])
    if added or removed:
        changed.insert(0, "base layers")
    lines.append(f"base layers (cells and fill, by master, place and orientation): {added} added, {removed} removed, "
                 f"{'changed' if added or removed else 'held'}")
    lines.append(f"changed masks: {', '.join(changed) if changed else 'none'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
