#!/usr/bin/env python3
"""Clock insertion delay, skew and port-register distance from the mean, at every corner."""
import argparse
import csv
import pathlib
import statistics
import sys

from spare_pool import FLOP, REASON, PoolError, read_pool

CORNERS = ("SS", "TT", "FF")
COLUMNS = ("clock", "pin", "kind", "arrival_ps", "port")


def read_table(path, spares=frozenset()):
    """Flop and SRAM clock pins by clock, and the faults found in the table. Spares' pins are left out."""
    flops = {}
    srams = {}
    faults = []
    with open(path, newline="") as handle:
        lines = []
        for line in handle:
            if line.startswith("# untimed port "):
                faults.append(f"port {line.split()[-1]} reaches registers but has no timed path")
            elif not line.startswith("#"):
                lines.append(line)
    reader = csv.DictReader(lines, delimiter="\t")
    if tuple(reader.fieldnames or ()) != COLUMNS:
        return flops, srams, faults + [f"columns are {reader.fieldnames}, not {list(COLUMNS)}"]
    for number, row in enumerate(reader, start=2):
        if row["pin"].replace("\\", "").rpartition("/")[0] in spares:
            if row["arrival_ps"] != "none":
                faults.append(f"spare {row['pin']} has a propagated clock, so the pool's list is not the layout's")
            continue
        if row["arrival_ps"] == "none":
            faults.append(f"{row['pin']} has no propagated clock")
            continue
        try:
            entry = (row["pin"].replace("\\", ""), float(row["arrival_ps"]), {"0": False, "1": True}[row["port"]])
        except (KeyError, TypeError, ValueError):
            faults.append(f"line {number} can't be read: {row}")
            continue
        if row["kind"] == "flop":
            flops.setdefault(row["clock"], []).append(entry)
        elif row["kind"] == "sram":
            srams.setdefault(row["clock"], []).append(entry)
        else:
            faults.append(f"line {number} has kind {row['kind']}")
    return flops, srams, faults


def read_reference_means(path, clock):
    """Mean flop arrival of one clock at each corner, from the first table of an earlier report."""
    means = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) >= 4 and words[0] in CORNERS and words[1] == clock:
            means[words[0]] = float(words[3])
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER=PATH, one for each of SS, TT and FF")
    parser.add_argument("--port-limit-ps", type=float, default=30.0,
                        help="largest distance of a port register from its clock's mean arrival")
    parser.add_argument("--output", type=pathlib.Path, help="also write the report here")
    parser.add_argument("--reference", type=pathlib.Path,
                        help="earlier report whose mean insertion delay this layout must keep")
    parser.add_argument("--reference-clock", default="core_clk", help="clock whose mean is compared")
    parser.add_argument("--reference-limit-ps", type=float,
                        help="largest difference from the reference's mean at any corner")
    parser.add_argument("--port-registers", type=pathlib.Path,
                        help="file of register instances, one a line, that alone count as port registers")
    parser.add_argument("--pool", type=pathlib.Path, help="spare pool's list, whose flops are left out")
    args = parser.parse_args()
    chosen = None
    found = set()
    if args.port_registers:
        chosen = {line.strip().replace("\\", "") for line in args.port_registers.read_text().splitlines() if line.strip()}
        if not chosen:
            sys.exit(f"clock_report: {args.port_registers} names no register")
    if (args.reference is None) != (args.reference_limit_ps is None):
        parser.error("--reference and --reference-limit-ps go together")
    spares = frozenset()
    if args.pool:
        try:
            pool = read_pool(args.pool)
        except PoolError as error:
            sys.exit(f"clock_report: {error}")
        spares = frozenset(spare.instance for spare in pool)
        spare_flops = sum(1 for spare in pool if FLOP.match(spare.master))

    tables = {}
    for entry in args.tables:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"clock_report: give each table as CORNER=PATH, not {entry}")
        tables[corner] = pathlib.Path(path)

    # The mean, range and skew are taken over the flops alone. The SRAMs are clocked early on
    # purpose and the clock gates sit up the tree, so neither belongs in them.
    lines = [f"{'corner':6} {'clock':9} {'flops':>5} {'mean':>6} {'min':>6} {'max':>6} {'skew':>5} "
             f"{'port flops':>10} {'furthest':>8}  furthest port flop"]
    sram_lines = [f"{'corner':6} {'clock':9} {'SRAM pins':>9} {'min':>6} {'max':>6} {'lead on mean':>12}"]
    failures = [f"{corner}: no table given" for corner in CORNERS if corner not in tables]
    registers = {}
    means = {}
    for corner, path in tables.items():
        if not path.is_file():
            failures.append(f"{corner}: no arrival table at {path}")
            continue
        flops, srams, faults = read_table(path, spares)
        failures += [f"{corner}: {fault}" for fault in faults]
        if not flops:
            failures.append(f"{corner}: no register has a propagated clock")
            continue
        registers[corner] = {clock: len(pins) for clock, pins in flops.items()}
        for clock, pins in sorted(flops.items()):
            arrivals = [arrival for _, arrival, _ in pins]
            mean = statistics.fmean(arrivals)
            means[(corner, clock)] = mean
            ports = [(abs(arrival - mean), pin) for pin, arrival, port in pins
                     if (port if chosen is None else pin.rpartition("/")[0] in chosen)]
            if not ports and chosen is not None:
                lines.append(f"{corner:6} {clock:9} {len(pins):5d} {mean:6.1f} {min(arrivals):6.1f} {max(arrivals):6.1f} "
                             f"{max(arrivals) - min(arrivals):5.1f} {0:10d}")
                continue
            if not ports:
                failures.append(f"{corner} {clock}: no register on a port path")
                continue
            if chosen is not None:
                found.add(corner)
            furthest, worst = max(ports)
            lines.append(f"{corner:6} {clock:9} {len(pins):5d} {mean:6.1f} {min(arrivals):6.1f} {max(arrivals):6.1f} "
                         f"{max(arrivals) - min(arrivals):5.1f} {len(ports):10d} {furthest:8.1f}  {worst}")
            if furthest > args.port_limit_ps:
                failures.append(f"{corner} {clock}: port register {worst} lies {furthest:.1f} ps from the mean, "
                                f"over {args.port_limit_ps:.0f} ps")
            macro_arrivals = [arrival for _, arrival, _ in srams.get(clock, [])]
            if macro_arrivals:
                sram_lines.append(f"{corner:6} {clock:9} {len(macro_arrivals):9d} {min(macro_arrivals):6.1f} "
                                  f"{max(macro_arrivals):6.1f} {mean - max(macro_arrivals):5.1f} to "
                                  f"{mean - min(macro_arrivals):4.1f}")

    # Every corner times the same registers
    if len({tuple(sorted(counts.items())) for counts in registers.values()}) > 1:
        failures.append(f"the corners' tables hold different registers: {registers}")

    text = "\n".join(lines) + "\n\n" + "\n".join(sram_lines) + "\n"

    if chosen is not None:
        for corner in sorted(set(tables) - found):
            failures.append(f"{corner}: no clock reaches a register of {args.port_registers}")

    # Insertion delay held to an earlier layout's, which the chip is balanced to
    if args.reference is not None:
        clock = args.reference_clock
        reference_lines = [f"{'corner':6} {'clock':9} {'mean':>6} {'reference':>9} {'difference':>10}  "
                           f"reference {args.reference}"]
        reference = read_reference_means(args.reference, clock) if args.reference.is_file() else None
        if reference is None:
            failures.append(f"no reference report at {args.reference}")
        else:
            for corner in CORNERS:
                if corner not in reference:
                    failures.append(f"{corner} {clock}: the reference report has no mean")
                    continue
                if (corner, clock) not in means:
                    failures.append(f"{corner} {clock}: no mean to compare with the reference")
                    continue
                difference = means[(corner, clock)] - reference[corner]
                reference_lines.append(f"{corner:6} {clock:9} {means[(corner, clock)]:6.1f} {reference[corner]:9.1f} "
                                       f"{difference:+10.1f}")
                if abs(difference) > args.reference_limit_ps:
                    failures.append(f"{corner} {clock}: mean insertion {means[(corner, clock)]:.1f} ps lies "
                                    f"{difference:+.1f} ps from the reference's {reference[corner]:.1f} ps, "
                                    f"over {args.reference_limit_ps:g} ps")
        text += "\n" + "\n".join(reference_lines) + "\n"
    if args.pool:
        text += f"\nspares: {spare_flops} flops of {args.pool} left out of every figure ({REASON})\n"
    text += "".join(f"FAIL {failure}\n" for failure in failures)
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
