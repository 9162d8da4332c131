#!/usr/bin/env python3
"""Rows and cell load of each floorplan region, planned from release 1.1's placement and measured on a layout."""
import argparse
import collections
import json
import re
import sys

TAP = re.compile(r"^TAPCELL_")
FILL = re.compile(r"^(FILLER|DECAP)")
SCAN_TWINS = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
              "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                blocks.add(match.group(1))
    return sizes, blocks


def read_def(path, sizes, blocks):
    with open(path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for name, site, x, y, orient, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.MULTILINE):
        x0, y0 = int(x) / unit, int(y) / unit
        rows.append((x0, y0, x0 + int(count) * int(step) / unit, y0 + 0.27))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section or not rows:
        sys.exit(f"{path} has no rows or no components")
    cells, keepouts = [], []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        width, height = sizes[master]
        if master in blocks:
            if not place:
                sys.exit(f"macro {name} is not placed")
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)) / unit, int(place.group(2)) / unit
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            left, bottom, right, top = (int(value) / unit for value in halo.groups()) if halo else (0, 0, 0, 0)
            keepouts.append((x - left, y - bottom, x + width + right, y + height + top))
            continue
        if FILL.match(master) or not place:
            continue
        x, y = int(place.group(1)) / unit, int(place.group(2)) / unit
        cells.append({"name": name, "master": master, "x": x + width / 2, "y": y + height / 2,
                      "area": width * height, "tap": bool(TAP.match(master))})
    return {"rows": rows, "cells": cells, "keepouts": keepouts}


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def free_row_area(rows, keepouts, rect):
    """Row area inside rect and outside every macro with its halo, by strips of each row."""
    total = 0.0
    for row in rows:
        clipped = (max(row[0], rect[0]), max(row[1], rect[1]), min(row[2], rect[2]), min(row[3], rect[3]))
        if clipped[2] <= clipped[0] or clipped[3] <= clipped[1]:
            continue
        spans = [(clipped[0], clipped[2])]
        for box in keepouts:
            if box[1] >= clipped[3] or box[3] <= clipped[1]:
                continue
            spans = [piece for low, high in spans
                     for piece in ((low, min(high, box[0])), (max(low, box[2]), high)) if piece[1] > piece[0]]
        total += sum(high - low for low, high in spans) * (clipped[3] - clipped[1])
    return total


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else "top level"


def region_of(regions, x, y):
    for region, rects in regions.items():
        if any(r[0] <= x < r[2] and r[1] <= y < r[3] for r in rects):
            return region
    return None


def load(design, regions):
    by_region = collections.defaultdict(lambda: collections.Counter())
    for cell in design["cells"]:
        region = region_of(regions, cell["x"], cell["y"]) or "outside every region"
        by_region[region]["taps" if cell["tap"] else unit_of(cell["name"])] += cell["area"]
    return by_region


def read_units(path):
    """Area of each unit of depth two from a table of cell counts by unit."""
    units = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0].count(".") == 1 and not fields[0].startswith("("):
                try:
                    units[fields[0]] = float(fields[2])
                except ValueError:
                    sys.exit(f"{path}: can't read {line.strip()}")
    if not units:
        sys.exit(f"{path} has no units")
    return units


def synthesized_area(path, sizes):
    with open(path) as handle:
        text = handle.read()
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.MULTILINE):
        master = SCAN_TWINS.get(master, master)
        width, height = sizes[master]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--regions", required=True, help="JSON with each layout's region rectangles and the limits")
    parser.add_argument("--release", required=True, help="release 1.1's placed DEF")
    parser.add_argument("--release-synth", required=True, help="release's synthesized netlist, for the growth factor")
    parser.add_argument("--release-final", required=True, help="release 1.1's final DEF, for the growth factor")
    parser.add_argument("--layout", required=True, help="DEF of the compact outline at the floorplan or placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report-only", action="store_true", help="list regions over their limits without failing")
    parser.add_argument("--release-name", default="release 1.1", help="the reference release, as the table names it")
    parser.add_argument("--layout-key", default="compact", help="the layout's entry in the regions file")
    parser.add_argument("--unit-growth", nargs=2, metavar=("RELEASE", "LAYOUT"),
                        help="unit tables of the release's and the layout's synthesis, whose ratio grows each unit")
    args = parser.parse_args()

    with open(args.regions) as handle:
        plan = json.load(handle)
    sizes, blocks = read_lef_sizes(args.lef)
    release = read_def(args.release, sizes, blocks)
    final = read_def(args.release_final, sizes, blocks)
    layout = read_def(args.layout, sizes, blocks)

    # Release 1.1 from synthesis to its final layout, taps left out
    synthesized = synthesized_area(args.release_synth, sizes)
    final_area = sum(cell["area"] for cell in final["cells"] if not cell["tap"])
    growth = final_area / synthesized
    print(f"growth from synthesis to the final layout in {args.release_name}: {final_area:.1f} / {synthesized:.1f} um2 = {growth:.3f}")

    planned = load(release, plan["release"])
    measured = load(layout, plan[args.layout_key])
    if args.unit_growth:
        before, after = (read_units(path) for path in args.unit_growth)
        for region in planned:
            for unit in planned[region]:
                if unit in before and unit in after and before[unit] > 0:
                    planned[region][unit] *= after[unit] / before[unit]
        changed = {unit: after[unit] / before[unit] for unit in before
                   if unit in after and before[unit] > 0 and abs(after[unit] / before[unit] - 1) > 0.02}
        print("units grown from synthesis to synthesis: " +
              (", ".join(f"{unit} {factor:.2f}" for unit, factor in sorted(changed.items())) or "none"))
    placed = sum(1 for cell in layout["cells"] if not cell["tap"])
    limits = plan["limits"]
    failures = []
    print(f"{'region':28} {'rows um2':>9} {'release':>8} {'planned':>8} {'plan %':>7} {'placed':>8} {'placed %':>9} {'limit %':>8}")
    totals = collections.Counter()
    for region in plan[args.layout_key]:
        rows = sum(free_row_area(layout["rows"], layout["keepouts"], rect) for rect in plan[args.layout_key][region])
        release_cells = sum(area for unit, area in planned[region].items() if unit != "taps")
        taps = measured[region]["taps"]
        plan_area = release_cells * growth + taps
        placed_area = sum(measured[region].values())
        limit = limits.get(region, limits["default"])
        share = 100 * plan_area / rows if rows else float("inf")
        placed_share = 100 * placed_area / rows if rows else float("inf")
        print(f"{region:28} {rows:9.1f} {release_cells:8.1f} {plan_area:8.1f} {share:7.1f} "
              f"{placed_area if placed else 0:8.1f} {placed_share if placed else 0:9.1f} {limit:8}")
        top = ", ".join(f"{unit} {area:.0f}" for unit, area in planned[region].most_common(5) if unit != "taps")
        print(f"    {args.release_name}'s cells: {top}")
        if share > limit:
            failures.append(f"{region}: planned {share:.1f}% of its rows, limit {limit}%")
        if placed and placed_share > limit:
            failures.append(f"{region}: {placed_share:.1f}% of its rows placed, limit {limit}%")
        totals.update(rows=rows, release=release_cells, plan=plan_area, placed=placed_area)
    strays = []
    for name, design in ((f"{args.release_name}'s placement", planned), ("layout", measured)):
        stray = sum(design.get("outside every region", {}).values())
        if stray:
            strays.append(f"{stray:.1f} um2 of cells in {name} lie outside every region")
    print(f"{'all regions':28} {totals['rows']:9.1f} {totals['release']:8.1f} {totals['plan']:8.1f} "
          f"{100 * totals['plan'] / totals['rows']:7.1f} {totals['placed']:8.1f} {100 * totals['placed'] / totals['rows']:9.1f}")
    for failure in failures:
        print(f"{'OVER' if args.report_only else 'FAIL'} {failure}")
    # Regions that leave cells out are a wrong region file, never a figure
    for stray in strays:
        print(f"FAIL {stray}")
    sys.exit(1 if strays or (failures and not args.report_only) else 0)


if __name__ == "__main__":
    main()
