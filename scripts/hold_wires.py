#!/usr/bin/env python3
"""Holds a routed design's wires while an edit's nets are routed, and splices those nets back.

'special' writes a scratch DEF in which every wired net outside the edit's list is a special net
with its shapes as special wiring, which the router routes around and never moves. 'splice'
puts the edit's nets, as the router left them in the scratch DEF, into the edited DEF.
"""
import argparse
import re
import sys

POINT = re.compile(r"^\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)$")


class DefError(Exception):
    pass


def sections(text):
    """The text before, inside and after the NETS and SPECIALNETS sections."""
    found = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise DefError(f"no {name} section")
        found[name] = match
    return found


def entries(body):
    """Each net's text, by name, in order."""
    result = {}
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if not chunk:
            continue
        match = re.match(r"^- (\S+)", chunk)
        if not match:
            raise DefError(f"can't read net entry: {chunk[:80]}")
        result[match.group(1).replace("\\", "")] = chunk + " ;"
    return result


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_widths(tech_lef, text):
    widths = {}
    with open(tech_lef) as handle:
        lef = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        raise DefError("the DEF has no units")
    scale = int(units.group(1))
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.MULTILINE | re.DOTALL):
        if re.search(r"TYPE ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.MULTILINE)
            if width:
                widths[match.group(1)] = round(float(width.group(1)) * scale)
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.MULTILINE | re.DOTALL)
    if block:
        for rule in re.finditer(r"- (\S+)(.*?);", block.group(1), re.DOTALL):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return widths, rules


def special_wiring(name, routing, widths, defaults):
    """Regular wiring as special wiring of the same shapes."""
    words = tokens(routing)
    if not words or words[0] != "ROUTED":
        raise DefError(f"net {name}: routing does not start with ROUTED")
    elements = []
    current = []
    for word in words[1:]:
        if word == "NEW":
            elements.append(current)
            current = []
        else:
            current.append(word)
    elements.append(current)
    out = []
    last = [None, None]
    for element in elements:
        if not element:
            raise DefError(f"net {name}: empty wiring element")
        layer, rest = element[0], element[1:]
        if layer not in widths:
            raise DefError(f"net {name}: unknown routing layer {layer}")
        width = widths[layer]
        # A tapered stretch of a net with a wider rule takes the layer's own width
        if rest and rest[0] == "TAPER":
            width = defaults[layer]
            rest = rest[1:]
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                end = rest.index(")", index)
                if rect is not None and len(rect) == 0:
                    rect = [int(value) for value in rest[index + 1:end]]
                    if len(rect) != 4:
                        raise DefError(f"net {name}: bad RECT")
                else:
                    point = POINT.match("( " + " ".join(rest[index + 1:end]) + " )")
                    if not point:
                        raise DefError(f"net {name}: can't read point {rest[index:end + 1]}")
                    x = last[0] if point.group(1) == "*" else int(point.group(1))
                    y = last[1] if point.group(2) == "*" else int(point.group(2))
                    if x is None or y is None:
                        raise DefError(f"net {name}: '*' with no point before it")
                    extension = int(point.group(3)) if point.group(3) else None
                    points.append((x, y, extension))
                    last = [x, y]
                index = end + 1
            elif word == "RECT":
                rect = []
                index += 1
            elif word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise DefError(f"net {name}: {word} in wiring is not handled")
            else:
                if via is not None or index != len(rest) - 1:
                    raise DefError(f"net {name}: a via that does not end its element ({' '.join(element)})")
                via = word
                index += 1
        if rect is not None:
            if len(points) != 1 or via is not None:
                raise DefError(f"net {name}: RECT without one point")
            x, y, _ = points[0]
            x0, y0, x1, y1 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # A rect of odd size has no centre line on the grid: two paths one unit apart cover it
            if x1 - x0 >= y1 - y0:
                size = y1 - y0
                for low in ([y0] if size % 2 == 0 else [y0, y0 + 1]):
                    width = size if size % 2 == 0 else size - 1
                    out.append(f"{layer} {width} ( {x0} {low + width // 2} 0 ) ( {x1} {low + width // 2} 0 )")
            else:
                size = x1 - x0
                for low in ([x0] if size % 2 == 0 else [x0, x0 + 1]):
                    width = size if size % 2 == 0 else size - 1
                    out.append(f"{layer} {width} ( {low + width // 2} {y0} 0 ) ( {low + width // 2} {y1} 0 )")
            continue
        if via is not None:
            if len(points) != 1:
                raise DefError(f"net {name}: via after {len(points)} points")
            x, y, _ = points[0]
            out.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        if len(points) < 2:
            raise DefError(f"net {name}: wire of {len(points)} point")
        half = width // 2
        path = " ".join(f"( {x} {y} {half if extension is None else extension} )" for x, y, extension in points)
        out.append(f"{layer} {width} {path}")
    return "+ ROUTED " + "\n      NEW ".join(out)


def special(args):
    with open(args.edited) as handle:
        text = handle.read()
    held_back = {name.replace("\\", "") for name in open(args.nets).read().split()}
    widths, rules = read_widths(args.tech_lef, text)
    found = sections(text)
    nets = entries(found["NETS"].group(2))
    specials = entries(found["SPECIALNETS"].group(2))
    kept = []
    added = []
    for name, entry in nets.items():
        at = entry.find("+ ROUTED")
        if name in held_back or at < 0:
            kept.append(entry)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        layer_widths = dict(widths)
        if rule:
            if rule.group(1) not in rules:
                raise DefError(f"net {name}: no rule {rule.group(1)}")
            layer_widths.update(rules[rule.group(1)])
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry[:at].rstrip())
        routing = entry[at + 2:].rstrip(" ;\n")
        if "+ " in routing:
            raise DefError(f"net {name}: properties after its routing")
        added.append(f"{head}\n      {special_wiring(name, routing, layer_widths, widths)} ;")
    if len(kept) + len(added) != len(nets):
        raise DefError("net count does not add up")
    special_body = "".join(f"    {entry}\n" for entry in list(specials.values()) + added)
    net_body = "".join(f"    {entry}\n" for entry in kept)
    order = sorted(found.values(), key=lambda match: match.start())
    result = (text[:found["SPECIALNETS"].start()]
              + f"SPECIALNETS {len(specials) + len(added)} ;\n{special_body}END SPECIALNETS\n"
              + text[found["SPECIALNETS"].end():found["NETS"].start()]
              + f"NETS {len(kept)} ;\n{net_body}END NETS\n"
              + text[found["NETS"].end():])
    if order[0] is not found["SPECIALNETS"]:
        raise DefError("SPECIALNETS must come before NETS")
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"hold_wires: {len(added)} wired nets held as special nets, {len(kept)} left to the router")


def splice(args):
    with open(args.edited) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    names = [name.replace("\\", "") for name in open(args.nets).read().split()]
    found = sections(text)
    nets = entries(found["NETS"].group(2))
    routed = entries(sections(routed_text)["NETS"].group(2))
    for name in names:
        if name not in nets or name not in routed:
            raise DefError(f"net {name} is missing from the edited or the routed DEF")
        pins = len(re.findall(r"\( \S+ \S+ \)", routed[name].split("+")[0]))
        if "+ ROUTED" not in routed[name] and pins > 1:
            raise DefError(f"net {name} has {pins} pins and is not routed")
        nets[name] = routed[name]
    body = "".join(f"    {entry}\n" for entry in nets.values())
    with open(args.output, "w") as handle:
        handle.write(text[:found["NETS"].start()] + f"NETS {len(nets)} ;\n{body}END NETS\n" + text[found["NETS"].end():])
    print(f"hold_wires: wiring of {len(names)} nets spliced in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("special")
    first.add_argument("--edited", required=True, help="DEF after the edit")
    first.add_argument("--nets", required=True, help="the edit's nets, one a line, left to the router")
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--output", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--edited", required=True)
    second.add_argument("--routed", required=True, help="scratch DEF after routing")
    second.add_argument("--nets", required=True)
    second.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        special(args) if args.command == "special" else splice(args)
    except (DefError, OSError) as error:
        sys.exit(f"hold_wires: {error}")


if __name__ == "__main__":
    main()
