#!/usr/bin/env python3
"""Judgement of the hand-off views read back by flow/readback.tcl."""
import argparse
import pathlib
import re
import sys

MARK = re.compile(r"^readback: (\S+) (max|min)$", re.M)
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", re.M)


class ReadbackError(Exception):
    pass


def read_paths(path):
    """{(port, side): worst slack} from one session's report of port paths, one path a clock."""
    text = path.read_text()
    marks = list(MARK.finditer(text))
    if not marks:
        raise ReadbackError(f"{path}: no port paths")
    slacks = {}
    for index, mark in enumerate(marks):
        end = marks[index + 1].start() if index + 1 < len(marks) else len(text)
        body = text[mark.end():end]
        found = SLACK.findall(body)
        if not found or len(found) != body.count("Startpoint:"):
            raise ReadbackError(f"{path}: no slack for each path of {mark.group(1)} ({mark.group(2)})")
        slacks[(mark.group(1), mark.group(2))] = min(float(slack) for slack, state in found)
    return slacks


def read_annotation(path):
    """Counts of unannotated and partly annotated drivers, and the loads of each unannotated one."""
    text = path.read_text()
    counts = {}
    for kind, pattern in (("none", r"^Found (\d+) unannotated drivers\.$"),
                          ("part", r"^Found (\d+) partially unannotated drivers\.$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReadbackError(f"{path}: no count of {kind} annotated drivers")
        counts[kind] = int(match.group(1))
    loads = {}
    for match in re.finditer(r"^loads (\S+) (\d+)$", text, re.M):
        loads[match.group(1)] = int(match.group(2))
    if len(loads) != counts["none"]:
        raise ReadbackError(f"{path}: {counts['none']} unannotated drivers but {len(loads)} with a load count")
    return counts, loads


def read_lef(path, notch):
    """Pins by edge and layer, supply straps, and obstructions that reach into the notch."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ReadbackError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    notch_x, notch_y = notch
    pins = {}
    supplies = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", body)
        rects = [(layer, tuple(map(float, rect)))
                 for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", body)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects)]
        if not rects:
            raise ReadbackError(f"{path}: pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = rects
            continue
        layer, (x0, y0, x1, y1) = rects[0]
        if x0 <= 0.0:
            edge = "west"
        elif y0 <= 0.0:
            edge = "south"
        elif abs(x1 - notch_x) < 1e-3 and y0 >= notch_y:
            edge = "notch, west-facing"
        elif abs(y1 - notch_y) < 1e-3 and x0 >= notch_x:
            edge = "notch, south-facing"
        elif x1 >= width or y1 >= height:
            edge = "east" if x1 >= width else "north"
        else:
            raise ReadbackError(f"{path}: pin {name} is on no edge ({x0} {y0} {x1} {y1})")
        pins[name] = (edge, layer)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obstruction:
        raise ReadbackError(f"{path}: no obstructions")
    in_notch = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if not match:
            raise ReadbackError(f"{path}: unread obstruction line: {line}")
        x0, y0, x1, y1 = map(float, match.groups())
        if x1 > notch_x + 1e-6 and y1 > notch_y + 1e-6:
            in_notch[layer] = in_notch.get(layer, 0) + 1
    return pins, supplies, in_notch


def strap_summary(rects):
    layers = sorted({layer for layer, _ in rects})
    lines = []
    for layer in layers:
        boxes = [box for name, box in rects if name == layer]
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
        vertical = all((y1 - y0) > (x1 - x0) for x0, y0, x1, y1 in boxes)
        starts = sorted({round(x0 if vertical else y0, 3) for x0, y0, x1, y1 in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        lines.append(f"{layer} {'vertical' if vertical else 'horizontal'}, {len(boxes)} shapes in "
                     f"{len(starts)} columns, width {' '.join(map(str, widths))} um, "
                     f"pitch {' '.join(map(str, steps))} um, first at {starts[0]} um")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=pathlib.Path, required=True, help="the read-back's output folder")
    parser.add_argument("--compare", nargs="+", required=True, help="corners timed through the model")
    parser.add_argument("--annotate", nargs="+", required=True, help="corners whose SPEF is read")
    parser.add_argument("--modes", nargs="+", required=True, help="modes whose constraints view is read at SS")
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--optimism", type=float, required=True,
                        help="most that a path may read better through the model than in the block, in ps")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="most that a path may read worse through the model than in the block, in ps")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        for corner in args.compare:
            model = read_paths(args.folder / f"model_{corner}" / "paths.txt")
            block = read_paths(args.folder / f"block_{corner}" / "paths.txt")
            if set(model) != set(block):
                raise ReadbackError(f"{corner}: the two sessions report different paths")
            lines.append(f"Port paths at {corner}, slack in ps (model, block, model less block)")
            lines.append(f"{'port':18} {'setup':>26}   {'hold':>26}")
            ports = list(dict.fromkeys(port for port, side in model))
            for port in ports:
                cells = []
                for side in ("max", "min"):
                    difference = model[(port, side)] - block[(port, side)]
                    cells.append(f"{model[(port, side)]:8.1f} {block[(port, side)]:8.1f} {difference:+8.1f}")
                    if difference > args.optimism or difference < -args.pessimism:
                        failures.append(f"{corner} {port} {side}: model and block differ by {difference:+.1f} ps")
                lines.append(f"{port:18} {cells[0]}   {cells[1]}")
            worst = max(abs(model[key] - block[key]) for key in model)
            lines.append(f"largest difference at {corner}: {worst:.1f} ps")
            lines.append("")

        lines.append("Drivers without parasitics")
        for corner in args.annotate:
            counts, loads = read_annotation(args.folder / f"block_{corner}" / "annotation.txt")
            loaded = sorted(name for name, count in loads.items() if count > 0)
            lines.append(f"{corner}: {counts['none']} unannotated ({counts['none'] - len(loaded)} drive "
                         f"nothing), {counts['part']} partly annotated")
            if loaded:
                failures.append(f"{corner}: {len(loaded)} nets with loads have no parasitics, first {loaded[0]}")
            if counts["part"]:
                failures.append(f"{corner}: {counts['part']} drivers are only partly annotated")
        lines.append("")

        lines.append("Constraints views on the routed netlist at SS, worst slack in ps")
        for mode in args.modes:
            worst = read_paths(args.folder / f"mode_{mode}" / "paths.txt")
            lines.append(f"{mode}: setup {worst[('worst', 'max')]:.1f}, hold {worst[('worst', 'min')]:.1f}")
        lines.append("")

        pins, supplies, in_notch = read_lef(args.lef, args.notch)
        lines.append("Abstract pins by edge and layer")
        tally = {}
        for edge, layer in pins.values():
            tally[(edge, layer)] = tally.get((edge, layer), 0) + 1
        for (edge, layer), count in sorted(tally.items()):
            lines.append(f"{edge:22} {layer:4} {count:5}")
        lines.append(f"{'all signal pins':22} {'':4} {len(pins):5}")
        for name, rects in sorted(supplies.items()):
            for summary in strap_summary(rects):
                lines.append(f"{name} {summary}")
        if not supplies:
            failures.append("the abstract has no supply pins")
        for layer, count in sorted(in_notch.items()):
            failures.append(f"{count} obstructions on {layer} reach into the notch")
    except (ReadbackError, OSError, ValueError) as error:
        failures.append(str(error))

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("READBACK FAIL" if failures else "READBACK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
