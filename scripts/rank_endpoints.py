#!/usr/bin/env python3
"""Endpoints short of a slack bound in a reference report, grouped and ranked by a trial report."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(?:\((\S+)\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")


def read_report(path):
    """Worst setup slack of each endpoint, with its path group."""
    slacks = {}
    group = None
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip()
            header = HEADER.match(line)
            if header:
                group = header.group(2) if header.group(1) == "max_delay/setup" else None
                continue
            if not line or line.startswith(("Endpoint", "---", " ")) or "Required" in line:
                continue
            if line.startswith(("Warning", "[", "wrote", "read", "generated-by")):
                continue
            match = LINE.match(line)
            if not match:
                faults.append(f"{path}:{number}: can't read '{line}'")
                continue
            if group is None:
                continue
            pin, slack = match.group(1), float(match.group(5))
            if pin not in slacks or slack < slacks[pin][1]:
                slacks[pin] = (group, slack)
    return slacks, faults


def endpoint_group(pin):
    """Register or port bus, with bit indices and synthesis suffixes dropped."""
    name, _, terminal = pin.rpartition("/")
    if not name:
        name, terminal = pin, ""
    name = re.sub(r"\$_[A-Za-z0-9_]+_", "", name)
    name = re.sub(r"\[[0-9]+\]", "[*]", name)
    name = re.sub(r"clockgate\$_[0-9]+", "clockgate", name)
    name = re.sub(r"\$[0-9]+", "", name)
    return f"{name}/{terminal}" if terminal else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="endpoint report of the reference layout")
    parser.add_argument("--trial", required=True, help="endpoint report of the trial")
    parser.add_argument("--bound", type=float, required=True, help="reference slack bound, ps")
    parser.add_argument("--top", type=int, default=40, help="groups to list")
    parser.add_argument("--watch", type=float, default=0.0,
                        help="trial slack, ps, under which endpoints outside the reference's set are listed too")
    args = parser.parse_args()

    reference, faults = read_report(args.reference)
    trial, trial_faults = read_report(args.trial)
    faults += trial_faults
    if not reference or not trial:
        faults.append("a report holds no endpoint")
    if faults:
        print("\n".join(faults), file=sys.stderr)
        sys.exit(1)

    chosen = {pin: entry for pin, entry in reference.items() if entry[1] < args.bound}
    groups = {}
    missing = 0
    for pin, (path_group, slack) in chosen.items():
        if pin not in trial:
            missing += 1
            continue
        name = endpoint_group(pin)
        entry = groups.setdefault(name, {"group": path_group, "count": 0, "reference": slack, "trial": trial[pin][1]})
        entry["count"] += 1
        entry["reference"] = min(entry["reference"], slack)
        entry["trial"] = min(entry["trial"], trial[pin][1])

    ranked = sorted(groups.items(), key=lambda item: item[1]["trial"])
    failing = sum(1 for _, entry in ranked if entry["trial"] < 0)
    print(f"{len(chosen)} endpoints under {args.bound:g} ps in the reference, in {len(groups)} groups; "
          f"{missing} not found in the trial; {failing} groups fail in the trial")
    print(f"{'trial ps':>9} {'reference ps':>12} {'ends':>5}  path group  endpoint group")
    for name, entry in ranked[: args.top]:
        print(f"{entry['trial']:9.1f} {entry['reference']:12.1f} {entry['count']:5d}  {entry['group']:10s}  {name}")

    others = {}
    for pin, (path_group, slack) in trial.items():
        if slack >= args.watch or pin in chosen:
            continue
        name = endpoint_group(pin)
        entry = others.setdefault(name, {"group": path_group, "count": 0, "trial": slack})
        entry["count"] += 1
        entry["trial"] = min(entry["trial"], slack)
    print(f"under {args.watch:g} ps in the trial outside those endpoints: "
          f"{sum(entry['count'] for entry in others.values())} endpoints")
    for name, entry in sorted(others.items(), key=lambda item: item[1]["trial"]):
        print(f"{entry['trial']:9.1f} {'':12s} {entry['count']:5d}  {entry['group']:10s}  {name}")


if __name__ == "__main__":
    main()
