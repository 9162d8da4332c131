#!/usr/bin/env python3
"""Router violations counted by window of the floorplan and by kind."""
import argparse
import collections
import json
import re
import sys


def read_report(path):
    violations = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            match = re.match(r"violation type: (.+)$", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)$", line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: box without a violation type")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                violations.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
                kind = None
                continue
            if line.startswith(("srcs:", "comment:", "cut spacing", "[")):
                continue
            sys.exit(f"{path}:{number}: can't read '{line}'")
    if kind is not None:
        sys.exit(f"{path}: the last violation has no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="violation report of the router")
    parser.add_argument("--windows", required=True, help="JSON whose 'windows' names lists of rectangles in um")
    args = parser.parse_args()
    with open(args.windows) as handle:
        windows = json.load(handle)["windows"]
    counts = collections.defaultdict(collections.Counter)
    for kind, x, y, layer in read_report(args.report):
        window = next((name for name, rects in windows.items()
                       if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)), "elsewhere")
        counts[window][f"{kind} {layer}"] += 1
    for window in list(windows) + ["elsewhere"]:
        total = sum(counts[window].values())
        detail = ", ".join(f"{kind} {count}" for kind, count in counts[window].most_common(6))
        print(f"{window:22} {total:6d}  {detail}")
    print(f"{'all':22} {sum(sum(c.values()) for c in counts.values()):6d}")


if __name__ == "__main__":
    main()
