#!/usr/bin/env python3
"""Floorplan and scan targets, held against the placed design and the layout settings."""
import argparse
import collections
import json
import math
import re
import sys

from spare_pool import REASON, PoolError, misplaced, read_pool

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_EDGE_WEST = {"N", "FS"}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFH")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")
FILL_CELL = re.compile(r"^FILLER\w*_ASAP7_75t_\w+$")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1) + "_text"] = value
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else ""
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = re.search(r"^DIEAREA(.*?);", text, re.MULTILINE).group(1)
    design["die"] = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orientation": place.group(4) if place else None,
            "halo": [int(value) / unit for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(" ;\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        layers = re.findall(r"LAYER\s+(\w+)", match.group(3))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        shape = re.search(r"LAYER\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        box = None
        if place and shape:
            x, y = int(place.group(2)), int(place.group(3))
            left, bottom, right, top = (int(value) for value in shape.groups())
            if place.group(4) != "N":
                sys.exit(f"pin {match.group(1)} has orientation {place.group(4)}, which this check does not read")
            box = ((x + left) / unit, (y + bottom) / unit, (x + right) / unit, (y + top) / unit)
        pins[unescape(match.group(1))] = {
            "layers": layers,
            "box": box,
            "special": "+ SPECIAL" in match.group(3),
        }
    design["pins"] = pins

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1))) if special else set()

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    signal_layers = set()
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        body = match.group(2)
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        nets[unescape(match.group(1))] = terminals
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    return design


def layer_number(name):
    return int(name.lstrip("M"))


def l_outline(failures, design, settings):
    """The die is the L: a box of the given aspect with the north-east notch cut out."""
    points = design["die"]
    failures.check(len(points) == 6, f"die has {len(points)} vertices, the L needs 6")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        failures.check(False, "die outline is not an L")
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    failures.check((xs[2], ys[2]) not in points and (notch_x, notch_y) in points,
                   "the notch is not at the north-east corner")

    # Outline fixed at RTL freeze
    fixed = {"die width": (width, "die_width"), "die height": (height, "die_height"),
             "notch corner x": (notch_x, "notch_x"), "notch corner y": (notch_y, "notch_y")}
    for label, (value, key) in fixed.items():
        failures.check(abs(value - float(settings[key])) < 0.0005,
                       f"{label} {value:.3f} um, fixed at {settings[key]} um")
    aspect = width / height
    failures.check(abs(aspect - float(settings["aspect_ratio"])) < 0.02,
                   f"box aspect {aspect:.3f}, target {settings['aspect_ratio']}")
    notch_width = (xs[2] - notch_x) / width
    notch_height = (ys[2] - notch_y) / height
    failures.check(abs(notch_width - float(settings["notch_width"])) < 0.01,
                   f"notch width {notch_width:.3f} of the box, target {settings['notch_width']}")
    failures.check(abs(notch_height - float(settings["notch_height"])) < 0.01,
                   f"notch height {notch_height:.3f} of the box, target {settings['notch_height']}")
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin) - (xs[2] - notch_x) * (ys[2] - notch_y)
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "margin": margin, "core_area": core_area}


def utilization(design, sizes, outline):
    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    return area / outline["core_area"]


def planned_cache_pairs(settings):
    """Bank number to the lower left corner of its pair, from a cache_pairs setting."""
    text = settings.get("cache_pairs_text")
    if not text:
        return {}
    values = re.findall(r"[\d.]+", text)
    if len(values) % 3:
        raise SystemExit(f"can't read cache_pairs: {text}")
    return {int(values[index]): (float(values[index + 1]), float(values[index + 2]))
            for index in range(0, len(values), 3)}


def macro_checks(failures, design, sizes, classes, settings, outline):
    halo = float(settings["macro_halo"])
    pin_halo = float(settings.get("macro_halo_pin", halo))
    margin = outline["margin"]
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"], "").startswith("BLOCK")}
    planned_pairs = planned_cache_pairs(settings)
    expected = 4 + 2 * len(planned_pairs) if planned_pairs else 8
    failures.check(len(macros) == expected, f"{len(macros)} macros, the plan has {expected}")
    boxes = {}
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        x, y = macro["x"], macro["y"]
        boxes[name] = (x, y, x + width, y + height)
        failures.check(macro["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        failures.check(macro["orientation"] in ORIENTATIONS, f"{name} has orientation {macro['orientation']}")
        failures.check(macro["halo"] is not None and min(macro["halo"]) >= halo, f"{name} lacks its {halo} um halo")
        if pin_halo > halo:
            # DEF gives the halo as left, bottom, right, top
            pin_side, side = (0, "west") if macro["orientation"] in PIN_EDGE_WEST else (2, "east")
            given = macro["halo"][pin_side] if macro["halo"] else 0.0
            failures.check(given >= pin_halo, f"{name} has a {given} um halo on its pin side ({side}), "
                                              f"the pin side needs {pin_halo} um")
        inside_box = x >= margin and y >= margin and x + width <= outline["width"] - margin \
            and y + height <= outline["height"] - margin
        in_notch = x + width > outline["notch_x"] - margin and y + height > outline["notch_y"] - margin
        failures.check(inside_box and not in_notch, f"{name} is not inside the L's core")
        failures.check(abs((x - margin) / 0.054 - round((x - margin) / 0.054)) < 1e-6, f"{name} is off the site grid")
        failures.check(abs((y - margin) / 0.27 - round((y - margin) / 0.27)) < 1e-6, f"{name} is off the rows")

    # Every macro faces a partner of its own kind across a channel, pin edge to pin edge
    for name, macro in macros.items():
        x0, y0, x1, y1 = boxes[name]
        pins_west = macro["orientation"] in PIN_EDGE_WEST
        partner = None
        for other, other_macro in macros.items():
            if other == name or other_macro["master"] != macro["master"]:
                continue
            ox0, oy0, ox1, oy1 = boxes[other]
            other_west = other_macro["orientation"] in PIN_EDGE_WEST
            same_rows = abs(oy0 - y0) < 0.5 and abs(oy1 - y1) < 0.5
            if pins_west and not other_west and same_rows and 2 * pin_halo <= x0 - ox1 <= 30:
                partner = other
            if not pins_west and other_west and same_rows and 2 * pin_halo <= ox0 - x1 <= 30:
                partner = other
        failures.check(partner is not None, f"{name} faces no partner across a channel")

    # Keep-outs: no standard cell within a macro's halo, on each side its own
    keep_outs = []
    for name, (x0, y0, x1, y1) in boxes.items():
        pins_west = macros[name]["orientation"] in PIN_EDGE_WEST
        keep_outs.append((x0 - (pin_halo if pins_west else halo), y0 - halo,
                          x1 + (halo if pins_west else pin_halo), y1 + halo))
    # Fill cells carry only the rails, and the rows that reach into a pin-side halo are filled
    intruders = 0
    fill = 0
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + width, cy0 + height
        for kx0, ky0, kx1, ky1 in keep_outs:
            if cx1 > kx0 + 1e-6 and cx0 < kx1 - 1e-6 and cy1 > ky0 + 1e-6 and cy0 < ky1 - 1e-6:
                if FILL_CELL.match(component["master"]):
                    fill += 1
                else:
                    intruders += 1
    failures.check(intruders == 0, f"{intruders} cells inside macro halos")
    if fill:
        print(f"fill cells inside macro halos: {fill}")

    # Regions from the data flow; a layout that plans its cache pairs in the settings keeps
    # each bank's halves at their planned places and its tile banks west of the notch
    if planned_pairs:
        tile_places = [tuple(float(value) for value in re.findall(r"[\d.]+", pair))
                       for pair in re.findall(r"\{([\d.\s]+)\}", settings.get("tile_pairs_text", ""))]
        for name, (x0, y0, x1, y1) in boxes.items():
            if macros[name]["master"] == "fakeregfile_128x64":
                failures.check(x1 <= outline["notch_x"], f"tile bank {name} is not west of the notch")
                bank = re.search(r"(\d)\D*u_macro$", name)
                if bank and len(tile_places) == 2:
                    px, py = tile_places[int(bank.group(1)) // 2]
                    failures.check(abs(y0 - py) < 1e-3 and (int(bank.group(1)) % 2 or abs(x0 - px) < 1e-3),
                                   f"tile bank {name} at ({x0:.3f}, {y0:.3f}) is not at its pair's planned place")
                continue
            half = re.search(r"u_cache_ram_(\d)\D*u_macro_(\d)$", name)
            if not half or int(half.group(1)) not in planned_pairs:
                failures.check(False, f"cache macro {name} has no planned pair")
                continue
            px, py = planned_pairs[int(half.group(1))]
            if half.group(2) == "0":
                failures.check(abs(x0 - px) < 1e-3 and abs(y0 - py) < 1e-3 and macros[name]["orientation"] not in PIN_EDGE_WEST,
                               f"cache macro {name} at ({x0:.3f}, {y0:.3f}) {macros[name]['orientation']}, "
                               f"planned at ({px:.3f}, {py:.3f}) mirrored")
            else:
                failures.check(abs(y0 - py) < 1e-3 and x0 > px and macros[name]["orientation"] in PIN_EDGE_WEST,
                               f"cache macro {name} at ({x0:.3f}, {y0:.3f}) is not east of its half 0 facing it")
        return macros
    for name, (x0, y0, x1, y1) in boxes.items():
        bank = re.search(r"(\d)\D*u_macro$", name)
        bank = int(bank.group(1)) if bank else -1
        if macros[name]["master"] == "fakeregfile_128x64":
            failures.check(x1 <= outline["notch_x"] and y1 <= outline["notch_y"],
                           f"tile bank {name} is not in the south-west")
        elif bank in (0, 1):
            failures.check(x0 >= outline["notch_x"], f"cache bank {name} is not below the notch")
        else:
            failures.check(x1 <= outline["notch_x"] and y1 > outline["notch_y"],
                           f"cache bank {name} is not west of the notch")
    return macros


def pin_sides(failures, design, settings, outline):
    """Each pin lies inside the die and touches the edge of its group."""
    width, height = outline["width"], outline["height"]
    notch_x, notch_y = outline["notch_x"], outline["notch_y"]
    clock_x = float(settings["clock_position"]) * width
    near = 1e-6

    def middle(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    clock_pin = design["pins"].get("core_clk")
    if failures.check(clock_pin is not None and clock_pin["box"] is not None, "core_clk is not placed"):
        x, _ = middle(clock_pin["box"])
        failures.check(abs(clock_pin["box"][1]) < near and abs(x - clock_x) < 0.01 * width,
                       f"core_clk at x {x:.3f} on y {clock_pin['box'][1]}, target x {clock_x:.3f} on the south edge")
    register_ys = [middle(pin["box"])[1] for name, pin in design["pins"].items()
                   if name.startswith("reg_") and pin["box"]]

    def west(box):
        return abs(box[0]) < near
    def south(box):
        return abs(box[1]) < near
    def notch_west(box):
        return abs(box[2] - notch_x) < near and box[1] >= notch_y
    def notch_south(box):
        return abs(box[3] - notch_y) < near and box[0] >= notch_x
    def beside_clock(box):
        return south(box) and abs(middle(box)[0] - clock_x) <= 0.05 * width

    sides = [
        (r"^rast_", lambda box: west(box) and middle(box)[1] <= 0.5 * height, "west edge, lower half"),
        (r"^reg_", lambda box: west(box) and middle(box)[1] >= notch_y, "west edge, above the waist"),
        (r"^(cfg_clk|cfg_rst_n)$",
         lambda box: west(box) and min(register_ys) - 2 <= middle(box)[1] <= max(register_ys) + 2,
         "west edge, beside the register port"),
        (r"^tex_req_", notch_west, "notch's west-facing edge"),
        (r"^tex_rsp_", notch_south, "notch's south-facing edge"),
        (r"^rsv_", lambda box: south(box) and middle(box)[0] <= 0.5 * width, "south edge, west half"),
        (r"^fill_", lambda box: south(box) and middle(box)[0] >= 0.5 * width, "south edge, east half"),
        (r"^(core_rst_n|scan_)", beside_clock, "south edge beside core_clk"),
    ]
    inside = die_contains(design["die"])
    for name, pin in design["pins"].items():
        if pin["special"]:
            failures.check(pin["layers"] and set(pin["layers"]) == {settings["supply_pin_layer"]},
                           f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        box = pin["box"]
        if not failures.check(box is not None, f"pin {name} is not placed"):
            continue
        failures.check(inside(box), f"pin {name} reaches outside the die")
        if name == "core_clk":
            continue
        rules = [rule for rule in sides if re.match(rule[0], name)]
        if not failures.check(len(rules) == 1, f"pin {name} belongs to no side"):
            continue
        _, holds, where = rules[0]
        x, y = middle(box)
        failures.check(holds(box), f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {where}")


def die_contains(points):
    """A test for boxes inside the rectilinear die, by its corners and midpoints."""
    def point_inside(x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x0 > x:
                crossings += 1
        on_edge = any(
            (x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1)) or (y0 == y1 == y and min(x0, x1) <= x <= max(x0, x1))
            for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
        return on_edge or crossings % 2 == 1

    def inside(box):
        x0, y0, x1, y1 = box
        samples = [(x0, y0), (x1, y0), (x0, y1), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)]
        return all(point_inside(x, y) for x, y in samples)
    return inside


def routing_layers(failures, design, settings):
    low, high = settings["signal_layers"].split("-")
    failures.check(layer_number(high) <= 7, f"signal layers {settings['signal_layers']} reach above M7")
    clock_high = settings["clock_layers"].split("-")[1]
    failures.check(layer_number(clock_high) <= 7, f"clock layers {settings['clock_layers']} reach above M7")
    failures.check(settings["supply_pin_layer"] == "M9", "supply pins are not on M9")
    for name, pin in design["pins"].items():
        if not pin["special"]:
            failures.check(all(layer_number(layer) <= 7 for layer in pin["layers"]), f"pin {name} above M7")
    above = [layer for layer in design["signal_layers"] if layer_number(layer) > 7]
    failures.check(not above, f"signal wires on {above}")
    failures.check({"M8", "M9"} <= design["special_layers"], "the supply mesh lacks M8 or M9")


def scan_chains(failures, design, settings, spares=frozenset()):
    components = design["components"]
    flops = {name for name, component in components.items()
             if SCAN_FLOP.match(component["master"]) and name not in spares}
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    failures.check(not plain, f"{len(plain)} flops without scan, such as {plain[:1]}")
    failures.check(len(flops) > 0, "no scan flops")

    net_of = {}
    drivers = {}
    readers = collections.defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in ("QN", "Y", "GCLK"):
                drivers[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))

    def is_buffer(inst):
        return BUFFER.match(components[inst]["master"]) is not None

    # Readers of a net, through the buffers that placement put on it
    def sinks(net):
        found = []
        for inst, pin in readers[net]:
            if is_buffer(inst):
                found.extend(sinks(net_of.get((inst, "Y"))))
            else:
                found.append((inst, pin))
        return found

    # The port behind a net, through buffers, clock gates and, with clocks, inverters. Any other
    # cell ends the walk, so that an isolation AND on scan_en or a clock is not taken for a buffer.
    def source_port(net, clock=False):
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            if ports:
                return ports[0] if clock or not inverted else None
            driver = drivers.get(net)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            if clock and master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif is_buffer(driver[0]) or master.startswith("CKINV"):
                inverted ^= master.startswith(("INV", "CKINV"))
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def reaches_port(net, port):
        ports = {pin for inst, pin in design["nets"][net] if inst == "PIN"}
        for inst, pin in readers[net]:
            if is_buffer(inst):
                ports |= {port} if reaches_port(net_of.get((inst, "Y")), port) else set()
        return port in ports

    gates = [name for name, component in components.items() if component["master"].startswith("ICG")]
    loose = [name for name in list(flops) + gates if source_port(net_of.get((name, "SE"))) != "scan_en"]
    failures.check(not loose, f"{len(loose)} SE pins not on scan_en, such as {loose[:1]}")

    def clock_port(flop):
        return source_port(net_of.get((flop, "CLK")), clock=True)

    core_chains = int(settings["scan_chains_core"])
    chain_count = core_chains + int(settings["scan_chains_cfg"])
    seen = set()
    lengths = {"core_clk": [], "cfg_clk": []}
    for index in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            if reaches_port(net, f"scan_out[{index}]"):
                break
            nexts = [inst for inst, pin in sinks(net) if pin == "SI"]
            if not failures.check(len(nexts) == 1, f"chain {index} forks or breaks after {len(chain)} flops"):
                break
            flop = nexts[0]
            if not failures.check(flop not in seen, f"flop {flop} is in two chains"):
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        else:
            failures.check(False, f"chain {index} does not reach scan_out[{index}]")
        if not chain:
            failures.check(False, f"chain {index} is empty")
            continue
        failures.check("stage1_q" not in chain[-1], f"chain {index} ends on a synchroniser's first stage")
        clocks = {clock_port(flop) for flop in chain}
        expected = "core_clk" if index < core_chains else "cfg_clk"
        failures.check(clocks == {expected}, f"chain {index} runs on {sorted(map(str, clocks))}, not {expected}")
        lengths[expected].append(len(chain))
    failures.check(seen == flops, f"{len(flops - seen)} scan flops on no chain")
    core = lengths["core_clk"]
    if core:
        failures.check(max(core) - min(core) <= 2, f"core chains of {min(core)} to {max(core)} flops")
    return lengths


def pool_checks(failures, design, sizes, classes, pool, spec):
    """Spare clusters against their kinds' mix, and the distance from every logic cell to the nearest one."""
    components = design["components"]
    clusters = collections.defaultdict(list)
    for spare in pool:
        clusters[spare.cluster].append(spare)

    loose = [spare.instance for spare in pool
             if spare.instance in components and components[spare.instance]["x"] is None]
    failures.check(not loose, f"{len(loose)} spares of the pool are not placed, such as {loose[:3]}")

    # Cell mix of each cluster against its kind
    mixes = spec["kinds"]
    kinds = collections.Counter()
    wrong = []
    for cluster, spares in sorted(clusters.items()):
        kind = {spare.kind for spare in spares}
        if not failures.check(len(kind) == 1 and kind <= set(mixes),
                              f"cluster {cluster} has kind {sorted(kind)}, not one of {sorted(mixes)}"):
            continue
        kind = kind.pop()
        kinds[kind] += 1
        held = collections.Counter(spare.master for spare in spares)
        differences = [f"{held[master]} {master} where its kind has {mixes[kind].get(master, 0)}"
                       for master in sorted(set(held) | set(mixes[kind])) if held[master] != mixes[kind].get(master, 0)]
        if differences:
            wrong.append(f"cluster {cluster} ({kind}) holds {', '.join(differences)}")
    for item in wrong[:5]:
        failures.check(False, item)
    failures.check(len(wrong) <= 5, f"{len(wrong)} clusters differ from their kind's mix in all")
    for kind in sorted(mixes):
        expected = spec.get(f"{kind}_clusters")
        if expected is not None:
            failures.check(kinds[kind] == expected, f"{kinds[kind]} {kind} clusters, the pool's spec has {expected}")

    # Bounding box of each cluster's placed cells
    boxes = {}
    for cluster, spares in clusters.items():
        placed = [components[spare.instance] for spare in spares
                  if spare.instance in components and components[spare.instance]["x"] is not None]
        if placed:
            boxes[cluster] = (min(cell["x"] for cell in placed), min(cell["y"] for cell in placed),
                              max(cell["x"] + sizes[cell["master"]][0] for cell in placed),
                              max(cell["y"] + sizes[cell["master"]][1] for cell in placed))

    # Distance from each logic cell's centre to the nearest cluster; macros, fill, taps and spares aside
    listed = {spare.instance for spare in pool}
    worst = None
    beyond = 0
    limit = float(spec["max_distance_um"])
    for name, component in components.items():
        kind = classes.get(component["master"], "")
        if name in listed or component["x"] is None or not kind.startswith("CORE") \
                or kind in ("CORE SPACER", "CORE WELLTAP") or FILL_CELL.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] + width / 2, component["y"] + height / 2
        distance, nearest = min(((math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1)), cluster)
                                 for cluster, (x0, y0, x1, y1) in boxes.items()), default=(math.inf, None))
        beyond += distance > limit
        if worst is None or distance > worst[0]:
            worst = (distance, nearest, name, component["master"], x, y)
    failures.check(worst is not None, "no logic cell to measure the pool's distance from")
    if worst is not None:
        failures.check(worst[0] <= limit, f"{beyond} logic cells lie more than {limit:g} um from every spare cluster, "
                                          f"the worst {worst[2]} at ({worst[4]:.3f}, {worst[5]:.3f}) um, "
                                          f"{worst[0]:.3f} um from {worst[1] or 'any cluster'}")

    area = sum(sizes[spare.master][0] * sizes[spare.master][1] for spare in pool if spare.master in sizes)
    low, high = spec["clusters_expected"]
    return {"clusters": len(clusters), "low": low, "high": high, "cells": len(pool), "area": area,
            "kinds": kinds, "worst": worst, "limit": limit}


def print_pool(pool_path, summary):
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(summary["kinds"].items()))
    print(f"spare pool {pool_path}: {summary['clusters']} clusters ({kinds}), {summary['cells']} cells, "
          f"{summary['area']:.1f} um2")
    if not summary["low"] <= summary["clusters"] <= summary["high"]:
        print(f"warning: {summary['clusters']} spare clusters, outside the expected "
              f"{summary['low']} to {summary['high']}")
    if summary["worst"] is not None:
        distance, cluster, name, master, x, y = summary["worst"]
        print(f"farthest logic cell from a spare cluster: {name} ({master}) at ({x:.3f}, {y:.3f}) um, "
              f"{distance:.3f} um from {cluster or 'any cluster'} (limit {summary['limit']:g} um)")


# Pin shapes in the DEF's own units, turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pin_shapes(path):
    """Die corners and every pin's direction and shapes, in database units."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x), int(y)) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.MULTILINE).group(1))]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    pins = {}
    for entry in re.split(r";\s*\n", section):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = TURNS[orientation]
            for layer, left, bottom, right, top in re.findall(
                    r"LAYER\s+(\w+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(left), int(bottom)), turn(int(right), int(top))]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
            for layer, points in re.findall(r"POLYGON\s+(\w+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", port):
                turned = [turn(int(px), int(py)) for px, py in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
                shapes.append((layer, *[(x + px, y + py) for px, py in turned]))
        pins[unescape(head.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in entry,
            "shapes": sorted(shapes, key=str),
        }

    # Track grids by layer and axis, as (start, count, step)
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?"
            r"\s+LAYER\s+([^;]+);", text, re.MULTILINE):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))
    return {"units": units, "die": die, "pins": pins, "tracks": dict(tracks)}


def edge_positions(pins, die):
    """Signal pins on each edge of the die with twice their centre along it, in order."""
    edges = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["special"] or not pin["shapes"] or len(pin["shapes"][0]) != 5:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        edge = None
        for index, ((ex0, ey0), (ex1, ey1)) in enumerate(zip(die, die[1:] + die[:1])):
            if ex0 == ex1 and ex0 in (x0, x1) and min(ey0, ey1) <= y0 and y1 <= max(ey0, ey1):
                edge, position = index, y0 + y1
            elif ey0 == ey1 and ey0 in (y0, y1) and min(ex0, ex1) <= x0 and x1 <= max(ex0, ex1):
                edge, position = index, x0 + x1
            if edge is not None:
                break
        if edge is None:
            edge, position = -1, 0
        edges[edge].append((position, name))
    return {edge: sorted(entries) for edge, entries in edges.items()}


def pin_edges(pins, die):
    """Signal pins on each edge of the die, in order along it."""
    return {edge: [name for _, name in entries] for edge, entries in edge_positions(pins, die).items()}


def reference_checks(failures, placed_path, reference_path, placed, reference, classes, settings):
    """Outline, pins, pin order, macros and chains held to an earlier layout that the chip already takes."""
    shapes = read_pin_shapes(placed_path)
    held = read_pin_shapes(reference_path)
    failures.check(shapes["units"] == held["units"], f"database units {shapes['units']}, the reference has {held['units']}")
    failures.check(shapes["die"] == held["die"], f"die {shapes['die']}, the reference has {held['die']}")

    # Every pin with its direction, layers and shapes
    missing = sorted(set(held["pins"]) - set(shapes["pins"]))
    extra = sorted(set(shapes["pins"]) - set(held["pins"]))
    failures.check(not missing, f"{len(missing)} of the reference's pins are missing, such as {missing[:3]}")
    failures.check(not extra, f"{len(extra)} pins that the reference lacks, such as {extra[:3]}")
    changed = [name for name in sorted(set(held["pins"]) & set(shapes["pins"]))
               if shapes["pins"][name] != held["pins"][name]]
    for name in changed[:5]:
        failures.check(False, f"pin {name} differs from the reference: {shapes['pins'][name]['direction']} "
                              f"{shapes['pins'][name]['shapes'][:2]}, reference {held['pins'][name]['direction']} "
                              f"{held['pins'][name]['shapes'][:2]}")
    failures.check(len(changed) <= 5, f"{len(changed)} pins differ from the reference in all")

    # Order along each edge
    order = pin_edges(shapes["pins"], shapes["die"])
    held_order = pin_edges(held["pins"], held["die"])
    failures.check(-1 not in order, f"pins off the die's edge: {order.get(-1, [])[:3]}")
    for edge in sorted(set(order) | set(held_order)):
        ours, theirs = order.get(edge, []), held_order.get(edge, [])
        if ours != theirs:
            first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            failures.check(False, f"pin order on die edge {edge} differs from the reference at place {first}: "
                                  f"{ours[first:first + 2]} against {theirs[first:first + 2]}")

    # The same macros, which may have moved inside the outline
    def macros_of(design):
        return {name: component for name, component in design["components"].items()
                if classes.get(component["master"], "").startswith("BLOCK")}
    ours, theirs = macros_of(placed), macros_of(reference)
    failures.check({name: macro["master"] for name, macro in ours.items()}
                   == {name: macro["master"] for name, macro in theirs.items()},
                   f"macros {sorted(ours)} differ from the reference's {sorted(theirs)}")
    moved = [name for name in ours if name in theirs and
             (ours[name]["x"], ours[name]["y"], ours[name]["orientation"])
             != (theirs[name]["x"], theirs[name]["y"], theirs[name]["orientation"])]

    # The reference's chains, whose count on each clock is kept
    held_lengths = scan_chains(Failures(), reference, settings)
    signal_pins = sum(1 for pin in held["pins"].values() if not pin["special"])
    return {"pins": len(held["pins"]), "signal_pins": signal_pins, "edges": len(held_order),
            "moved": len(moved), "macros": len(theirs), "chains": held_lengths}


def edge_sides(die):
    """Each die edge's side of the L, in the polygon's own vertex order."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    sides = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1:
            sides.append("west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch west-facing")
        else:
            sides.append("south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch south-facing")
    return sides


def edge_directions(die):
    compass = {(0, 1): "N", (1, 0): "E", (0, -1): "S", (-1, 0): "W"}
    return "".join(compass.get(((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0)), "?")
                   for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))


def read_pitches(path):
    """Routing pitch of each layer in um, between vertical tracks and between horizontal tracks."""
    with open(path) as handle:
        text = handle.read()
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", match.group(2), re.MULTILINE)
        if pitch:
            pitches[match.group(1)] = (float(pitch.group(1)), float(pitch.group(2) or pitch.group(1)))
    return pitches


def on_tracks(doubled, grid):
    """Whether a coordinate, given twice over in database units, lies on one of the TRACKS statements."""
    if doubled % 2:
        return False
    return any((doubled // 2 - start) % step == 0 and 0 <= (doubled // 2 - start) // step < count
               for start, count, step in grid)


def order_checks(failures, placed_path, reference_path, tech_lef):
    """Signal pins held to an earlier layout's edges, order, layers and shape sizes, at positions of their own."""
    shapes = read_pin_shapes(placed_path)
    held = read_pin_shapes(reference_path)
    units = shapes["units"]
    failures.check(units == held["units"], f"database units {units}, the reference has {held['units']}")
    die, held_die = shapes["die"], held["die"]
    sides, held_sides = edge_sides(die), edge_sides(held_die)

    def where(edge, names):
        return f"edge {edge} ({names[edge]})" if edge is not None and 0 <= edge < len(names) else "no edge"

    # Edge numbers name the same sides only if both outlines start and turn alike
    comparable = failures.check(
        edge_directions(die) == edge_directions(held_die),
        f"die has {len(die)} vertices with edges running {edge_directions(die)}, the reference "
        f"{len(held_die)} running {edge_directions(held_die)}, so their edges cannot be compared")

    # The same signal pins, each with its direction, layers and shape sizes
    pins = {name: pin for name, pin in shapes["pins"].items() if not pin["special"]}
    held_pins = {name: pin for name, pin in held["pins"].items() if not pin["special"]}
    missing = sorted(set(held_pins) - set(pins))
    extra = sorted(set(pins) - set(held_pins))
    failures.check(not missing, f"{len(missing)} of the reference's signal pins are missing, such as {missing[:3]}")
    failures.check(not extra, f"{len(extra)} signal pins that the reference lacks, such as {extra[:3]}")

    def form(pin):
        sizes = []
        for layer, *corners in pin["shapes"]:
            if isinstance(corners[0], tuple):
                sizes.append((layer, *[(x - corners[0][0], y - corners[0][1]) for x, y in corners]))
            else:
                x0, y0, x1, y1 = corners
                sizes.append((layer, x1 - x0, y1 - y0))
        return pin["direction"], sorted(sizes, key=str)

    common = sorted(set(pins) & set(held_pins))
    changed = [name for name in common if form(pins[name]) != form(held_pins[name])]
    for name in changed[:5]:
        failures.check(False, f"pin {name} is {form(pins[name])} in database units, "
                              f"the reference's {form(held_pins[name])}")
    failures.check(len(changed) <= 5, f"{len(changed)} pins differ from the reference in direction, layer or size")

    # Each pin on the reference's edge, and each edge in the reference's order
    positions = edge_positions(pins, die)
    held_positions = edge_positions(held_pins, held_die)
    failures.check(-1 not in positions, f"pins off the die's edge: {[name for _, name in positions.get(-1, [])][:3]}")
    if comparable:
        edge_of = {name: edge for edge, entries in positions.items() for _, name in entries}
        held_edge_of = {name: edge for edge, entries in held_positions.items() for _, name in entries}
        moved = [name for name in common if edge_of.get(name) != held_edge_of.get(name)]
        for name in moved[:5]:
            failures.check(False, f"pin {name} is on die {where(edge_of.get(name), sides)}, "
                                  f"the reference has it on {where(held_edge_of.get(name), held_sides)}")
        failures.check(len(moved) <= 5, f"{len(moved)} pins on another edge than in the reference")
        for edge in sorted(edge for edge in set(positions) | set(held_positions) if edge >= 0):
            ours = [name for _, name in positions.get(edge, []) if held_edge_of.get(name) == edge]
            theirs = [name for _, name in held_positions.get(edge, []) if edge_of.get(name) == edge]
            if ours != theirs:
                first = next(index for index, (a, b) in enumerate(zip(ours + [None], theirs + [None])) if a != b)
                failures.check(False, f"pin order on die {where(edge, sides)} differs from the reference at place "
                                      f"{first}: {ours[first:first + 2]} against {theirs[first:first + 2]}")

    # Spread of each edge, neighbours on one layer against its pitch, centres against its tracks
    pitches = read_pitches(tech_lef)
    rows, notes, crowded, off_grid = [], [], [], []
    for edge, ((x0, y0), (x1, y1)) in enumerate(zip(die, die[1:] + die[:1])):
        vertical = x0 == x1
        axis = "Y" if vertical else "X"
        entries = positions.get(edge, [])
        layer_of = {name: pins[name]["shapes"][0][0] for _, name in entries}
        closest = None
        for layer in sorted(set(layer_of.values())):
            if not failures.check(layer in pitches, f"the technology LEF gives no pitch for {layer}"):
                continue
            pitch = round(pitches[layer][1 if vertical else 0] * units)
            along = [(position, name) for position, name in entries if layer_of[name] == layer]
            for (position, name), (next_position, neighbour) in zip(along, along[1:]):
                gap = (next_position - position) / 2
                if closest is None or gap < closest[0]:
                    closest = (gap, layer, pitch)
                if gap < pitch:
                    crowded.append(f"pins {name} and {neighbour} on die {where(edge, sides)} are {gap / units:.3f} um "
                                   f"apart on {layer}, closer than its {pitch / units:.3f} um pitch")
            grid = shapes["tracks"].get((layer, axis))
            if grid is None:
                notes.append(f"pins on {layer} along die {where(edge, sides)} not checked against tracks: "
                             f"the DEF has no TRACKS {axis} for {layer}")
                continue
            for position, name in along:
                if not on_tracks(position, grid):
                    off_grid.append(f"pin {name} on die {where(edge, sides)} is centred at "
                                    f"{position / 2 / units:.4f} um, off the {layer} tracks")
        stretch = (entries[-1][0] - entries[0][0]) / 2 / units if len(entries) > 1 else None
        rows.append({"edge": edge, "side": sides[edge], "pins": len(entries),
                     "layers": ",".join(sorted(set(layer_of.values()))) or "-",
                     "length": (abs(x1 - x0) + abs(y1 - y0)) / units, "stretch": stretch,
                     "pitch": stretch / (len(entries) - 1) if stretch is not None else None,
                     "closest": closest})
    for items, total in ((crowded, "pairs of neighbouring pins closer than their layer's pitch"),
                         (off_grid, "pins off their layer's tracks")):
        for item in items[:5]:
            failures.check(False, item)
        failures.check(len(items) <= 5, f"{len(items)} {total} in all")
    return {"pins": len(held_pins), "edges": len([edge for edge in held_positions if edge >= 0]),
            "rows": rows, "notes": notes, "units": units}


def print_pin_table(order):
    print("pins by die edge:")
    print(f"  {'edge':>4}  {'side':<18}  {'pins':>4}  {'layers':<6}  {'length um':>9}  {'first to last um':>16}  "
          f"{'mean pitch um':>13}  closest on one layer")
    for row in order["rows"]:
        stretch = f"{row['stretch']:.3f}" if row["stretch"] is not None else "-"
        pitch = f"{row['pitch']:.3f}" if row["pitch"] is not None else "-"
        closest = "-"
        if row["closest"]:
            gap, layer, track = row["closest"]
            closest = f"{gap / order['units']:.3f} um on {layer} ({gap / track:.1f} tracks)"
        print(f"  {row['edge']:>4}  {row['side']:<18}  {row['pins']:>4}  {row['layers']:<6}  {row['length']:>9.3f}  "
              f"{stretch:>16}  {pitch:>13}  {closest}")
    for note in order["notes"]:
        print(f"  {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    held_to = parser.add_mutually_exclusive_group()
    held_to.add_argument("--reference", help="final DEF of an earlier layout whose outline, pins, pin order, macros "
                                             "and chains this one keeps; utilization is then reported, not held")
    held_to.add_argument("--order-reference", help="final DEF of an earlier layout whose signal pins this one keeps "
                                                   "on the same edges in the same order, with the same layers, shape "
                                                   "sizes and chain count, in an outline and at positions of its own")
    parser.add_argument("--tech-lef", help="technology LEF, for the pitch of each pin layer")
    parser.add_argument("--pool", help="spare pool's list, whose flops are left out of the chains")
    parser.add_argument("--pool-spec", help="the pool's cell mix by kind, cluster count and distance limit (JSON), "
                                            "which the pool is then held to")
    args = parser.parse_args()
    if args.order_reference and not args.tech_lef:
        parser.error("--order-reference needs --tech-lef")
    if args.pool_spec and not args.pool:
        parser.error("--pool-spec needs --pool")
    pool, spec = None, None
    try:
        if args.pool:
            pool = read_pool(args.pool)
        if args.pool_spec:
            with open(args.pool_spec) as handle:
                spec = json.load(handle)
            for key in ("kinds", "max_distance_um", "clusters_expected"):
                if key not in spec:
                    raise PoolError(f"{args.pool_spec} gives no {key}")
    except (OSError, ValueError, PoolError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    spares = frozenset(spare.instance for spare in pool or [])

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.lef)
    failures = Failures()

    failures.check(float(settings["tap_distance"]) <= 30, "tap distance beyond the kit's 30 um")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    outline = l_outline(failures, floorplan, settings)
    if outline is None:
        print("\n".join(f"FAIL {item}" for item in failures.items))
        sys.exit(1)
    failures.check(floorplan["die"] == placed["die"], "placement changed the outline")

    floorplan_share = utilization(floorplan, sizes, outline)
    placed_share = utilization(placed, sizes, outline)
    target = float(settings["utilization"])
    band = float(settings["utilization_band"])
    if not args.reference:
        failures.check(abs(floorplan_share - target) <= band,
                       f"utilization of the L {100 * floorplan_share:.2f}% at the floorplan, "
                       f"outside {100 * (target - band):.0f}% to {100 * (target + band):.0f}%")

    macro_checks(failures, placed, sizes, classes, settings, outline)
    pin_sides(failures, placed, settings, outline)
    routing_layers(failures, placed, settings)
    lengths = scan_chains(failures, placed, settings, spares)
    if pool is not None:
        masters = {name: component["master"] for name, component in placed["components"].items()}
        for problem in misplaced(pool, masters):
            failures.check(False, problem)
        spare_flops = sum(1 for name in spares if name in placed["components"]
                          and SCAN_FLOP.match(placed["components"][name]["master"]))
    if spec is not None:
        summary = pool_checks(failures, placed, sizes, classes, pool, spec)

    # An earlier layout's outline, pins and chains, with the utilization only reported
    if args.reference:
        reference = read_def(args.reference)
        held = reference_checks(failures, args.placed, args.reference, placed, reference, classes, settings)
        for clock in ("core_clk", "cfg_clk"):
            failures.check(len(lengths[clock]) == len(held["chains"][clock]),
                           f"{len(lengths[clock])} chains on {clock}, the reference has {len(held['chains'][clock])}")
        reference_share = utilization(reference, sizes, outline)

    # An earlier layout's pin edges and order in a new outline, with the utilization held
    if args.order_reference:
        order = order_checks(failures, args.placed, args.order_reference, args.tech_lef)
        held_chains = scan_chains(Failures(), read_def(args.order_reference), settings)
        for clock in ("core_clk", "cfg_clk"):
            failures.check(len(lengths[clock]) == len(held_chains[clock]),
                           f"{len(lengths[clock])} chains on {clock}, the reference has {len(held_chains[clock])}")

    print(f"outline {outline['width']:.3f} x {outline['height']:.3f} um, notch corner "
          f"({outline['notch_x']:.3f}, {outline['notch_y']:.3f}), L core {outline['core_area']:.1f} um2")
    if args.reference:
        print(f"utilization of the L: {100 * floorplan_share:.2f}% at the floorplan, {100 * placed_share:.2f}% placed, "
              f"{100 * reference_share:.2f}% in the reference (not held to a band)")
        print(f"reference {args.reference}: {held['pins']} pins compared by shape ({held['signal_pins']} signal pins "
              f"in order on {held['edges']} edges), {held['macros']} macros of which {held['moved']} moved, "
              f"chains core_clk {held['chains']['core_clk']}, cfg_clk {held['chains']['cfg_clk']}")
    else:
        print(f"utilization of the L: {100 * floorplan_share:.2f}% at the floorplan (band {100 * (target - band):.0f}% "
              f"to {100 * (target + band):.0f}%), {100 * placed_share:.2f}% placed")
    if args.order_reference:
        print(f"order reference {args.order_reference}: {order['pins']} signal pins held to its edges, order, layers "
              f"and shape sizes on {order['edges']} edges, chains core_clk {held_chains['core_clk']}, "
              f"cfg_clk {held_chains['cfg_clk']}")
        print_pin_table(order)
    print(f"scan chains: core_clk {lengths['core_clk']}, cfg_clk {lengths['cfg_clk']}")
    if pool is not None:
        print(f"spares: {spare_flops} scan flops of {args.pool} left out of the chains and the scan-enable check "
              f"({REASON})")
    if spec is not None:
        print_pool(args.pool, summary)
    for item in failures.items:
        print(f"FAIL {item}")
    if failures.items:
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
