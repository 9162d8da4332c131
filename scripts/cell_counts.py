#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, and the share of flops behind clock gates."""
import argparse
import collections
import gzip
import re
import sys

from spare_pool import REASON, PoolError, misplaced, read_pool

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SCOPE = re.compile(r"^(u_\w+|g_lane\[\d+\])$")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)area\s*:\s*([\d.]+)", text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")[:-1]
    scope = []
    for part in parts:
        if not SCOPE.match(part) or len(scope) == depth:
            break
        scope.append(part)
    return ".".join(scope) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--pool", help="spare pool's list, whose cells are counted apart")
    args = parser.parse_args()
    try:
        spares = {spare.instance: spare for spare in read_pool(args.pool)} if args.pool else {}
    except PoolError as error:
        sys.exit(f"cell_counts: {error}")

    with open(args.netlist) as handle:
        text = handle.read()
    text = text[text.index(");") :]
    areas = liberty_areas(args.lib)

    counts = collections.Counter()
    area = collections.Counter()
    gated_clocks = set()
    flop_clocks = []
    spare_masters = {}
    spare_area = 0.0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name.lstrip("\\") in spares:
            spare_masters[name.lstrip("\\")] = master
            spare_area += areas.get(master, 0.0)
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if master.startswith("ICG"):
            gated_clocks.add(pins.get("GCLK"))
        elif master.startswith(("DFF", "SDF")):
            flop_clocks.append(pins.get("CLK"))
        for depth in range(1, args.depth + 1):
            unit = unit_of(name, depth)
            if depth > 1 and unit == unit_of(name, depth - 1):
                continue
            counts[unit] += 1
            area[unit] += areas.get(master, 0.0)
        counts["(all)"] += 1
        area["(all)"] += areas.get(master, 0.0)

    print(f"{'unit':40} {'cells':>8} {'area um2':>10}")
    for unit in sorted(counts):
        print(f"{unit:40} {counts[unit]:8d} {area[unit]:10.1f}")
    gated = sum(1 for clock in flop_clocks if clock in gated_clocks)
    print(f"flops behind clock gates: {gated} of {len(flop_clocks)} ({100 * gated / max(1, len(flop_clocks)):.1f}%)")
    if args.pool:
        print(f"spares: {len(spare_masters)} cells, {spare_area:.1f} um2, of {args.pool} counted apart ({REASON})")
        problems = misplaced(list(spares.values()), spare_masters)
        if problems:
            sys.exit("cell_counts: " + "; ".join(problems))


if __name__ == "__main__":
    main()
