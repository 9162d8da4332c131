#!/usr/bin/env python3
"""Scan chains traced from a DEF for the shift simulation, and the judgement of its log."""

import argparse
import re
import sys

from check_common import CheckError, fail, is_buffer, read_def_components, read_def_nets, read_lef_pins
from spare_pool import REASON, PoolError, misplaced, read_pool

SCAN_FLOP = re.compile(r"^SDF")


class Design:
    def __init__(self, def_file, lef_files):
        self.lef = read_lef_pins(lef_files)
        self.masters = read_def_components(def_file)
        self.nets = read_def_nets(def_file)
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.masters[instance]
        if master not in self.lef:
            raise CheckError(f"{instance} is a {master}, which is in no LEF given")
        return self.lef[master][1].get(pin, "INPUT")

    def reached(self, net):
        """Scan inputs and ports behind a net through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    found.append(("port", pin, parity))
                    continue
                if self.direction(instance, pin) == "OUTPUT":
                    continue
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif is_buffer(master):
                    output = [name for name, direction in self.lef[master][1].items() if direction == "OUTPUT"]
                    if len(output) == 1 and (instance, output[0]) in self.net_of:
                        inverts = 1 if master.startswith(("INV", "CKINV")) else 0
                        pending.append((self.net_of[(instance, output[0])], parity ^ inverts))
        return found

    def chain(self, index):
        """Flops of one chain from scan_in, each with the inversion from scan_in to its output."""
        start = self.net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            raise CheckError(f"scan_in[{index}] is not connected")
        flops = []
        net = start
        parity = 0
        visited = set()
        while True:
            found = self.reached(net)
            next_flops = [(name, inversion) for kind, name, inversion in found if kind == "flop"]
            ports = [(name, inversion) for kind, name, inversion in found if kind == "port" and name.startswith("scan_out")]
            if len(next_flops) > 1:
                raise CheckError(f"chain {index} forks after {len(flops)} flops into {[name for name, _ in next_flops]}")
            if not next_flops:
                expected = f"scan_out[{index}]"
                if [name for name, _ in ports] != [expected]:
                    raise CheckError(f"chain {index} ends after {len(flops)} flops at {[name for name, _ in ports] or 'nothing'}, "
                                     f"not at {expected} alone")
                return flops, parity ^ ports[0][1]
            flop, inversion = next_flops[0]
            if flop in visited:
                raise CheckError(f"chain {index} loops at {flop}")
            visited.add(flop)
            output = [name for name, direction in self.lef[self.masters[flop]][1].items() if direction == "OUTPUT"]
            if len(output) != 1:
                raise CheckError(f"scan flop {flop} does not have one output")
            # The kit's scan flop has only QN, so every flop inverts
            parity ^= inversion ^ (1 if output[0] == "QN" else 0)
            flops.append((flop, output[0], parity))
            net = self.net_of.get((flop, output[0]))
            if net is None:
                raise CheckError(f"chain {index} stops at {flop}, whose output is open")


def read_record(path):
    lengths = {}
    for line in open(path):
        match = re.search(r"scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"no scan chain record in {path}")
    return lengths


def escaped(name):
    return "\\" + name + " "


def vector(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{len(bits)}'h{value:x}"


def trace(arguments):
    try:
        design = Design(arguments.def_file, arguments.lef)
        chains = [design.chain(index) for index in range(arguments.chains)]
        record = read_record(arguments.record) if arguments.record else None
        pool = read_pool(arguments.pool) if arguments.pool else None
    except (CheckError, OSError, PoolError) as error:
        fail(str(error))

    misses = []
    scan_flops = {name for name, master in design.masters.items() if SCAN_FLOP.match(master)}
    chained = [flop for flops, _ in chains for flop, _, _ in flops]
    if pool is not None:
        misses += misplaced(pool, design.masters)
        spares = {spare.instance for spare in pool} & scan_flops
        stitched = sorted(spares & set(chained))
        if stitched:
            misses.append(f"{len(stitched)} spare flops of the pool are in a chain, such as {stitched[:3]}")
        scan_flops -= spares
    if len(set(chained)) != len(chained):
        misses.append("a flop is in two chains")
    left_out = scan_flops - set(chained)
    if left_out:
        misses.append(f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[:3]}")
    print(f"scan chains of {arguments.def_file}: {len(chained)} of {len(scan_flops)} scan flops")
    if pool is not None:
        print(f"spares: {len(spares)} scan flops of {arguments.pool} left out, in no chain ({REASON})")
    for index, (flops, parity) in enumerate(chains):
        recorded = record.get(index) if record else None
        note = "" if recorded is None else f", recorded {recorded}"
        print(f"  chain {index}: {len(flops)} flops{note}, {'inverting' if parity else 'not inverting'}")
        if record is not None and recorded != len(flops):
            misses.append(f"chain {index} has {len(flops)} flops where the record has {recorded}")
        if not flops:
            misses.append(f"chain {index} holds no flop")
    if record is not None and set(record) != set(range(arguments.chains)):
        misses.append(f"the record lists chains {sorted(record)}, not 0 to {arguments.chains - 1}")
    if misses:
        fail("; ".join(misses))

    longest = max(len(flops) for flops, _ in chains)
    with open(arguments.output, "w") as include:
        include.write(f"// Generated by scripts/check_scan.py from {arguments.def_file}\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(flops)) for flops, _ in chains)}}};\n")
        include.write(f"localparam bit OUTPUT_INVERTED [CHAINS] = '{{{', '.join(str(parity) for _, parity in chains)}}};\n")
        for index, (flops, _) in enumerate(chains):
            include.write(f"\nwire [LONGEST-1:0] state_{index};\n")
            include.write(f"localparam logic [LONGEST-1:0] INVERTED_{index} = {vector([parity for _, _, parity in flops])};\n")
            if len(flops) < longest:
                include.write(f"assign state_{index}[LONGEST-1:{len(flops)}] = '0;\n")
            for position, (flop, pin, _) in enumerate(flops):
                include.write(f"assign state_{index}[{position}] = dut.{escaped(flop)}.{pin};\n")
        include.write("\nfunction automatic logic [LONGEST-1:0] chain_state(int chain);\n  case (chain)\n")
        for index in range(len(chains)):
            include.write(f"    {index}: return state_{index} ^ INVERTED_{index};\n")
        include.write("    default: return 'x;\n  endcase\nendfunction\n")
    with open(arguments.names, "w") as names:
        for index, (flops, _) in enumerate(chains):
            for position, (flop, _, _) in enumerate(flops):
                names.write(f"{index} {position} {flop}\n")
    print(f"wrote {arguments.output} and {arguments.names}")


def judge(arguments):
    names = {}
    try:
        for line in open(arguments.names):
            chain, position, flop = line.split()
            names[(int(chain), int(position))] = flop
        lines = [line.rstrip() for line in open(arguments.log)]
    except OSError as error:
        fail(str(error))
    mismatches = [line for line in lines if line.startswith("SCAN MISMATCH")]
    for line in mismatches[:20]:
        match = re.search(r"chain (\d+) position (\d+)", line)
        flop = names.get((int(match.group(1)), int(match.group(2)))) if match else None
        print(line + (f" ({flop})" if flop else ""))
    passed = [line for line in lines if line.startswith("SCAN PASS")]
    summary = [line for line in lines if line.startswith("SCAN ")]
    for line in summary:
        if not line.startswith("SCAN MISMATCH"):
            print(line)
    counted = [int(match.group(1)) for line in summary for match in [re.search(r"(\d+) mismatches", line)] if match]
    total = counted[-1] if counted else len(mismatches)
    if not passed and not mismatches:
        print("\n".join(lines[-10:]))
    if mismatches or total or not passed:
        fail(f"scan shift simulation in {arguments.log}: {total} mismatches"
             + ("" if passed else ", and no pass line"))
    print(f"PASS: every chain shifts its pattern in order, {len(names)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--def", dest="def_file", required=True)
    trace_parser.add_argument("--lef", nargs="+", required=True)
    trace_parser.add_argument("--chains", type=int, required=True)
    trace_parser.add_argument("--record", help="flow log with a 'scan chain N: L flops' line per chain")
    trace_parser.add_argument("--output", required=True, help="SystemVerilog include for the harness")
    trace_parser.add_argument("--names", required=True, help="flop of every chain position")
    trace_parser.add_argument("--pool", help="spare pool's list, whose flops are in no chain")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--names", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
