#!/usr/bin/env python3
"""Spare-cell clusters placed by coverage of the rows outside the macro halos."""
import argparse
import collections
import json
import math
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        sys.exit(f"{path}: no units")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.MULTILINE):
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x) / scale, "y": int(y) / scale, "orient": orient,
                     "sites": int(count), "step": int(step) / scale})
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not rows or not section:
        sys.exit(f"{path}: no rows or no components")
    components = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+)", entry)
        if not match:
            sys.exit(f"{path}: can't read component: {entry[:80]}")
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2), "status": place.group(1),
            "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale, "orient": place.group(4),
            "halo": [int(value) / scale for value in halo.groups()] if halo else None})
    return rows, components


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after global placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spec", required=True, help="the pool's cell mix and coverage")
    parser.add_argument("--register-prefix", default="u_regs.")
    parser.add_argument("--tile-pairs", nargs="+", default=[], help="MACRO_A,MACRO_B: a tile pair's two banks")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.spec) as handle:
        spec = json.load(handle)
    sizes = read_lef_sizes(args.lef)
    rows, components = read_def(args.def_file)
    row_height = min(b["y"] - a["y"] for a, b in zip(rows, rows[1:]) if b["y"] > a["y"])
    site = rows[0]["step"]

    # Macros with their halos, and every fixed cell, are taken
    macros = {}
    blocked = []
    for component in components:
        if component["master"] not in sizes:
            sys.exit(f"no LEF size for {component['master']}")
        x0, y0, x1, y1 = box_of(component, sizes)
        if component["halo"] is not None:
            left, bottom, right, top = component["halo"]
            macros[component["name"]] = (x0, y0, x1, y1)
            blocked.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
        elif component["status"] == "FIXED":
            blocked.append((x0, y0, x1, y1))
    if not macros:
        sys.exit("no macro with a halo in the DEF")

    # Free stretches of every row; the floorplan splits a row where a macro stands, so one
    # level may hold several rows
    levels = collections.defaultdict(list)
    for row in rows:
        levels[round(row["y"] / row_height)].append(row)
    keys = sorted(levels)

    def free_spans(taken_boxes):
        result = []
        for key in keys:
            spans = []
            for row in sorted(levels[key], key=lambda row: row["x"]):
                start, end = row["x"], row["x"] + row["sites"] * row["step"]
                cuts = sorted((x0, x1) for x0, y0, x1, y1 in taken_boxes
                              if y0 < row["y"] + row_height - 1e-6 and y1 > row["y"] + 1e-6 and x1 > start and x0 < end)
                cursor = start
                for x0, x1 in cuts:
                    if x0 > cursor + 1e-6:
                        spans.append((cursor, min(x0, end), row["x"]))
                    cursor = max(cursor, x1)
                if cursor < end - 1e-6:
                    spans.append((cursor, end, row["x"]))
            result.append(spans)
        return result

    free = free_spans(blocked)
    rows = [dict(levels[key][0]) for key in keys]

    # Row area sampled every 20 sites, candidate centres on every fourth row
    step = 20 * site
    points = []
    candidates = []
    for index, row in enumerate(rows):
        for x0, x1, origin in free[index]:
            x = x0 + step / 2
            while x < x1:
                point = (x, row["y"] + row_height / 2)
                points.append(point)
                if index % 4 == 0:
                    candidates.append(point)
                x += step

    # Channels and strips: a point whose free row, or whose free column of rows, is narrower than
    # a channel limit. Clusters there stand at most twice the channel radius apart along it.
    def free_at(index, x):
        return 0 <= index < len(rows) and any(a <= x <= b for a, b, origin in free[index])

    level_of = {round(row["y"] / row_height): index for index, row in enumerate(rows)}
    narrow = []
    for x, y in points:
        index = level_of[round((y - row_height / 2) / row_height)]
        span = next(b - a for a, b, origin in free[index] if a <= x <= b)
        low = index
        while free_at(low - 1, x):
            low -= 1
        high = index
        while free_at(high + 1, x):
            high += 1
        narrow.append(min(span, (high - low + 1) * row_height) < spec["channel_width_um"])
    radius = spec["coverage_radius_um"]
    channel_radius = spec["channel_step_um"] / 2
    bins = collections.defaultdict(list)
    for number, (x, y) in enumerate(points):
        bins[(int(x // radius), int(y // radius))].append(number)
    reach = []
    for cx, cy in candidates:
        near = []
        for bx in range(int(cx // radius) - 1, int(cx // radius) + 2):
            for by in range(int(cy // radius) - 1, int(cy // radius) + 2):
                near += [n for n in bins.get((bx, by), ())
                         if math.hypot(points[n][0] - cx, points[n][1] - cy) <= (channel_radius if narrow[n] else radius)]
        reach.append(near)
    reached_by = collections.defaultdict(list)
    for number, near in enumerate(reach):
        for point in near:
            reached_by[point].append(number)
    if len(reached_by) != len(points):
        sys.exit(f"{len(points) - len(reached_by)} row points are out of every candidate's reach")

    # Greedy cover: the candidate that reaches most uncovered points, until none is left
    counts = [len(near) for near in reach]
    covered = [False] * len(points)
    left = len(points)
    centres = []
    while left:
        best = max(range(len(candidates)), key=lambda number: (counts[number], -number))
        centres.append(candidates[best])
        for point in reach[best]:
            if not covered[point]:
                covered[point] = True
                left -= 1
                for number in reached_by[point]:
                    counts[number] -= 1

    # Centres that others cover whole are dropped, the latest taken first
    chosen = [candidates.index(centre) for centre in centres]
    cover = collections.Counter(point for number in chosen for point in reach[number])
    for number in reversed(list(chosen)):
        if all(cover[point] > 1 for point in reach[number]):
            chosen.remove(number)
            cover.subtract(reach[number])
    centres = [candidates[number] for number in chosen]

    # Kinds: the register file's two nearest clusters, and one in each tile pair's channel
    registers = [c for c in components if c["name"].startswith(args.register_prefix) and c["status"] == "PLACED"]
    if not registers:
        sys.exit(f"no placed cell starts with {args.register_prefix}")
    register_x = sum(c["x"] for c in registers) / len(registers)
    register_y = sum(c["y"] for c in registers) / len(registers)
    kinds = ["plain"] * len(centres)
    by_distance = sorted(range(len(centres)), key=lambda i: math.hypot(centres[i][0] - register_x, centres[i][1] - register_y))
    for index in by_distance[:spec["register_clusters"]]:
        kinds[index] = "register"
    if len(args.tile_pairs) != spec["depth_clusters"]:
        sys.exit(f"{len(args.tile_pairs)} tile pairs given, the pool asks for {spec['depth_clusters']} depth clusters")
    for pair in args.tile_pairs:
        first, second = (macros[name] for name in pair.split(","))
        low, high = sorted([first, second])
        channel_x = (low[2] + high[0]) / 2
        channel_y = (max(low[1], high[1]) + min(low[3], high[3])) / 2
        choice = min((i for i in range(len(centres)) if kinds[i] == "plain"),
                     key=lambda i: math.hypot(centres[i][0] - channel_x, centres[i][1] - channel_y))
        kinds[choice] = "depth"
        if not low[2] < centres[choice][0] < high[0]:
            sys.exit(f"the depth cluster of {pair} at {centres[choice]} lies outside its channel")

    # Each cluster's cells in three rows about its centre, on free sites
    row_of = {key: index for index, key in enumerate(keys)}
    taken = [[] for _ in rows]

    def fits(index, x0, x1):
        if not any(a - 1e-6 <= x0 and x1 <= b + 1e-6 for a, b, origin in free[index]):
            return False
        return all(x1 <= a + 1e-6 or x0 >= b - 1e-6 for a, b in taken[index])

    def snap(index, x):
        origin = rows[index]["x"]
        return origin + round((x - origin) / site) * site

    lines = []
    order = sorted(range(len(centres)), key=lambda i: (centres[i][1], centres[i][0]))
    for number, index in enumerate(order):
        name = f"c{number:02d}"
        cx, cy = centres[index]
        home = round((cy - row_height / 2) / row_height)
        placed = None
        # Three rows where they fit, else more and narrower ones. A strip too narrow for a scan
        # flop (beside a macro, with a tap in every row) takes a cluster without flops.
        tries = [(kinds[index], count) for count in (3, 4, 5, 6)]
        if kinds[index] == "plain":
            tries += [("strip", count) for count in (4, 6, 8)]
        for kind, spread in tries:
            cells = []
            for master, count in spec["kinds"][kind].items():
                cells += [master] * count
            cells.sort(key=lambda master: -sizes[master][0])
            groups, width = [[] for _ in range(spread)], [0.0] * spread
            for master in cells:
                target = min(range(spread), key=lambda g: width[g])
                groups[target].append(master)
                width[target] += sizes[master][0]
            row_shifts = [0] + [sign * k for k in range(1, spread) for sign in (1, -1)][:spread - 1]
            for shift in [0, 1, -1, 2, -2, 3, -3]:
                for offset in [0] + [sign * k * site for k in range(1, 100) for sign in (1, -1)]:
                    attempt = []
                    for group, width_of_group, row_shift in zip(groups, width, row_shifts):
                        key = home + shift + row_shift
                        if key not in row_of:
                            break
                        row = row_of[key]
                        x = snap(row, cx + offset - width_of_group / 2)
                        if not fits(row, x, x + width_of_group):
                            break
                        attempt.append((row, x, group))
                    else:
                        placed = attempt
                        break
                if placed:
                    break
            if placed:
                kinds[index] = kind
                break
        if not placed:
            sys.exit(f"cluster {name} at ({cx:.2f}, {cy:.2f}) finds no free sites")
        cell = 0
        for row, x, group in placed:
            start = x
            for master in group:
                lines.append((name, kinds[index], f"spare_{name}_{cell}", master, x, rows[row]["y"]))
                x += sizes[master][0]
                cell += 1
            taken[row].append((start, x))

    with open(args.output, "w") as handle:
        handle.write("cluster\tkind\tinstance\tmaster\tx_um\ty_um\n")
        for name, kind, instance, master, x, y in lines:
            handle.write(f"{name}\t{kind}\t{instance}\t{master}\t{x:.3f}\t{y:.3f}\n")
    area = sum(sizes[line[3]][0] * sizes[line[3]][1] for line in lines)
    row_area = sum(b - a for spans in free for a, b, origin in spans) * row_height
    print(f"channels and strips: {sum(narrow)} of {len(points)} row points, covered within {channel_radius} um")
    print(f"pool: {len(centres)} clusters ({kinds.count('register')} register, {kinds.count('depth')} depth, "
          f"{kinds.count('strip')} without flops in narrow strips), "
          f"{len(lines)} cells, {area:.1f} um2; rows outside halos {row_area:.0f} um2, coverage radius {radius} um")


if __name__ == "__main__":
    main()
