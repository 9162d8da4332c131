#!/usr/bin/env python3
"""Standard-cell power of the idle and depth-only runs as shares of the sustained workload's,
and the port traffic that each run's window holds."""

import argparse
import re

from check_common import fail

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    """Powers in mW by group, the parasitics and the annotated share of one power report."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"power report {path} is missing ({error})")
    powers = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.M)
        if not match:
            fail(f"no {group} line in the power report {path}")
        powers[group] = float(match.group(4)) * 1e3
    parasitics = re.search(r"^parasitics: (.*)$", text, flags=re.M)
    annotated = re.search(r"^vcd\s+(\d+)", text, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.M)
    if not (parasitics and annotated and unannotated):
        fail(f"the power report {path} lacks its parasitics or annotation lines")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    return powers, parasitics.group(1), share


TRAFFIC = ("cycles", "quads", "fragments", "lookups", "results", "hits", "misses", "resolve_beats", "fill_requests",
           "fill_beats")


def read_run(path):
    """Window and port traffic of a simulation log, which must end in a passing bench."""
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        fail(f"simulation log {path} is missing ({error})")
    window = [line for line in lines if line.startswith("POWER WINDOW ")]
    if not window:
        fail(f"{path} has no power window")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the bench did not pass in {path}")
    start, end = (float(value) for value in window[-1].split()[2:4])

    counts = [line for line in lines if line.startswith("POWER TRAFFIC ")]
    if len(counts) != 1:
        fail(f"{path} has {len(counts)} lines of window traffic, not one")
    words = counts[0].split()[2:]
    if len(words) != 2 * len(TRAFFIC) or tuple(words[0::2]) != TRAFFIC:
        fail(f"the window traffic line of {path} is not understood: {counts[0]}")
    try:
        traffic = {name: int(value) for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        fail(f"the window traffic line of {path} is not understood: {counts[0]}")
    periods = [match.group(1) for line in lines for match in [re.search(r"core period (\S+) ns", line)] if match]
    if len(periods) != 1:
        fail(f"{path} does not give the core period once")
    if traffic["cycles"] != round((end - start) / float(periods[0])):
        fail(f"{path} counts {traffic['cycles']} cycles in a window of {end - start:.3f} ns")
    if traffic["hits"] + traffic["misses"] != traffic["results"]:
        fail(f"{path}: hits and misses do not add up to the results")
    return start, end, traffic


def traffic_misses(name, traffic, fragments_per_cycle, lookups_per_cycle):
    """Ways in which a window's traffic is not the steady state that the run stands for."""
    cycles = traffic["cycles"]
    misses = []
    for field, rate in (("fragments", fragments_per_cycle), ("lookups", lookups_per_cycle),
                        ("results", lookups_per_cycle)):
        if traffic[field] != rate * cycles:
            misses.append(f"{traffic[field]} {field} in {cycles} cycles, not {rate:g} a cycle")
    for field in ("misses", "resolve_beats", "fill_requests", "fill_beats"):
        if traffic[field]:
            misses.append(f"{traffic[field]} {field}")
    return [f"run {name}: {text}" for text in misses]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "REPORT", "LOG"), required=True,
                        help="a run's name, its power report and its simulation log")
    parser.add_argument("--full", required=True, help="the run that gives full load")
    parser.add_argument("--limit", nargs=2, action="append", default=[], metavar=("NAME", "PERCENT"),
                        help="largest share of full load for a run")
    parser.add_argument("--full-limit", type=float, help="largest standard-cell power of the full-load run, in mW")
    parser.add_argument("--limit-source", default="the specification's", help="whose limits the ratios are held to")
    parser.add_argument("--annotated", type=float, default=95.0, help="smallest share of pins with activity, in percent")
    parser.add_argument("--traffic", nargs=3, action="append", default=[], metavar=("NAME", "FRAGMENTS", "LOOKUPS"),
                        help="fragments and lookups a cycle that a run's window must hold, with no miss and no "
                             "resolve or fill beat")
    arguments = parser.parse_args()
    if not arguments.limit and arguments.full_limit is None:
        fail("no limit to check: give --limit, --full-limit or both")

    runs = {}
    for name, report, log in arguments.run:
        powers, parasitics, annotated = read_report(report)
        start, end, traffic = read_run(log)
        cells = powers["Total"] - powers["Macro"] - powers["Pad"]
        runs[name] = (cells, powers, parasitics, annotated, start, end, traffic)
        if annotated < arguments.annotated:
            fail(f"run {name}: only {annotated:.1f}% of pins have activity, under {arguments.annotated:g}%")
    if arguments.full not in runs:
        fail(f"no run named {arguments.full}")

    print(f"{'run':12} {'window ns':>17} {'cells mW':>9} {'seq':>8} {'comb':>8} {'clock':>8} {'macros':>8}  parasitics")
    for name, (cells, powers, parasitics, annotated, start, end, _traffic) in runs.items():
        print(f"{name:12} {start:8.1f}-{end:8.1f} {cells:9.4f} {powers['Sequential']:8.4f} {powers['Combinational']:8.4f} "
              f"{powers['Clock']:8.4f} {powers['Macro']:8.4f}  {parasitics}")
    for name, (cells, *_rest) in runs.items():
        print(f"FIGURE power_cells_{name}_mw {cells:.4f}")

    # Port traffic in each window, as counts and per cycle
    print()
    print(f"{'window':14}" + "".join(f"{name:>22}" for name in runs))
    for field in TRAFFIC:
        cells = []
        for run in runs.values():
            traffic = run[6]
            rate = "" if field == "cycles" else f"{traffic[field] / traffic['cycles']:.3f}"
            cells.append(f"{traffic[field]:>12d} {rate:>9}")
        print(f"{field:14}" + "".join(cells))
    print()

    traffic_faults = []
    for name, fragments, lookups in arguments.traffic:
        if name not in runs:
            fail(f"no run named {name}")
        traffic_faults += traffic_misses(name, runs[name][6], float(fragments), float(lookups))
    if traffic_faults:
        fail("windows that do not hold the traffic they stand for: " + "; ".join(traffic_faults))
    for name, fragments, lookups in arguments.traffic:
        print(f"run {name}: {float(fragments):g} fragments and {float(lookups):g} lookups a cycle, no miss, "
              f"no resolve or fill beat")

    full = runs[arguments.full][0]
    if full <= 0:
        fail(f"run {arguments.full} has no standard-cell power")
    misses = []
    for name, percent in arguments.limit:
        if name not in runs:
            fail(f"no run named {name}")
        ratio = 100.0 * runs[name][0] / full
        print(f"FIGURE power_ratio_{name}_pct {ratio:.1f}")
        verdict = "within" if ratio <= float(percent) else "over"
        print(f"run {name}: {runs[name][0]:.4f} mW is {ratio:.1f}% of run {arguments.full} ({full:.4f} mW), "
              f"{verdict} {arguments.limit_source} {percent}%")
        if ratio > float(percent):
            misses.append(f"{name} {ratio:.1f}% > {percent}%")
    if arguments.full_limit is not None:
        print(f"FIGURE power_cells_full_limit_mw {arguments.full_limit:g}")
        verdict = "within" if full <= arguments.full_limit else "over"
        print(f"run {arguments.full}: {full:.4f} mW, {verdict} the limit of {arguments.full_limit:g} mW")
        if full > arguments.full_limit:
            misses.append(f"{arguments.full} {full:.4f} mW > {arguments.full_limit:g} mW")
    if misses:
        fail("power over its limits: " + ", ".join(misses))
    if not arguments.limit:
        print("PASS: the full-load figure is within its limit")
    elif arguments.full_limit is not None:
        print("PASS: every power figure is within its limit")
    else:
        print("PASS: every power ratio is within its limit")


if __name__ == "__main__":
    main()
