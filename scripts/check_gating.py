#!/usr/bin/env python3
"""Share of flip-flops whose clock comes from a clock gate, traced through buffers and inverters."""

import argparse
import re
from collections import Counter

from check_common import CheckError, Connectivity, fail, is_buffer, is_clock_gate, read_lef_pins, read_netlist
from spare_pool import REASON, PoolError, misplaced, read_pool

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Gates by kind: the register-file strobes and the wrapper's unit gates by name, and every other
# gate one that synthesis inferred for a register group
STROBE_GATE = re.compile(r"(^|\.)u_(write|read)_gate\.u_icg$")
UNIT_GATE = re.compile(r"(^|\.)u_icg$")
KINDS = ("register-group gate", "unit gate", "strobe gate")


def trace_clock(connectivity, net):
    """Follow a clock net back to a gate output or a port: (kind, name)."""
    netlist = connectivity.netlist
    for _ in range(256):
        if net in netlist.ports:
            return "port", net
        if net not in connectivity.driver:
            return "undriven", net
        instance, pin = connectivity.driver[net]
        master = netlist.masters[instance]
        if is_clock_gate(master):
            return "gate", instance
        if not is_buffer(master):
            return "logic", instance
        inputs = connectivity.input_nets(instance)
        if len(inputs) != 1:
            return "logic", instance
        net = next(iter(inputs.values()))
    return "loop", net


def clock_port(connectivity, instance):
    """Port at the root of a gate's own clock, through any gates above it."""
    for _ in range(64):
        kind, name = trace_clock(connectivity, connectivity.input_nets(instance)["CLK"])
        if kind != "gate":
            return name if kind == "port" else f"({kind} {name})"
        instance = name
    return "(loop)"


def gate_kind(instance):
    if STROBE_GATE.search(instance):
        return "strobe gate"
    if UNIT_GATE.search(instance):
        return "unit gate"
    return "register-group gate"


def parent_gate(connectivity, instance):
    kind, name = trace_clock(connectivity, connectivity.input_nets(instance)["CLK"])
    return name if kind == "gate" else None


def expected_gate(text):
    name, _, count = text.rpartition("=")
    if not name or not count.isdigit():
        raise argparse.ArgumentTypeError(f"{text!r} is not GATE=FLOPS")
    return name.replace("\\", ""), int(count)


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="smallest gated share, in percent")
    parser.add_argument("--pool", help="spare pool's list, whose flops are left out of the share")
    parser.add_argument("--gate-kinds", action="store_true",
                        help="also count the flops by the kind of the gate nearest to them")
    parser.add_argument("--expect-gate", type=expected_gate, action="append", default=[], metavar="GATE=FLOPS",
                        help="a clock gate instance and the number of flops below it, through any gate under it")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        connectivity = Connectivity(netlist, read_lef_pins(arguments.lef))
        pool = read_pool(arguments.pool) if arguments.pool else []
    except (CheckError, OSError, PoolError) as error:
        fail(str(error))

    spares = {spare.instance for spare in pool}
    problems = misplaced(pool, netlist.masters)
    if problems:
        fail("; ".join(problems))
    spare_flops = 0

    gated = Counter()
    total = Counter()
    ungated = Counter()
    nearest = Counter()
    for instance, master in netlist.masters.items():
        if not FLOP.match(master):
            continue
        pins = connectivity.input_nets(instance)
        if "CLK" not in pins:
            fail(f"flop {instance} ({master}) has no clock connected")
        kind, source = trace_clock(connectivity, pins["CLK"])
        # A spare flop's clock pin is tied off, so a clock gate or port above it means a stale list
        if instance in spares:
            if kind in ("gate", "port"):
                fail(f"spare flop {instance} is clocked from {kind} {source}, so the pool's list is not the layout's")
            spare_flops += 1
            continue
        domain = clock_port(connectivity, source) if kind == "gate" else (source if kind == "port" else f"({kind})")
        total[domain] += 1
        if kind == "gate":
            gated[domain] += 1
            nearest[source] += 1
        else:
            ungated[(domain, register_group(instance), kind)] += 1

    flops = sum(total.values())
    if flops == 0:
        fail(f"no flip-flop in {arguments.netlist}")
    share = 100.0 * sum(gated.values()) / flops
    print(f"flip-flops in {arguments.netlist}: {flops}")
    if arguments.pool:
        print(f"spares: {spare_flops} flops of {arguments.pool} left out of the share ({REASON})")
    print(f"  {'clock':12} {'flops':>7} {'gated':>7} {'share':>8}")
    for domain in sorted(total):
        print(f"  {domain:12} {total[domain]:7d} {gated[domain]:7d} {100.0 * gated[domain] / total[domain]:7.2f}%")
    if ungated:
        print("ungated registers, largest groups first:")
        for (domain, group, kind), count in ungated.most_common(12):
            print(f"  {count:5d}  {group}  (clock from {kind} on {domain})")
    if arguments.gate_kinds:
        print_gate_kinds(netlist, nearest, flops - sum(gated.values()))
    misses = expected_gates(connectivity, nearest, arguments.expect_gate)
    print(f"FIGURE gated_flop_share_pct {share:.2f}")
    if share < arguments.limit:
        misses.insert(0, f"{share:.2f}% of flops are behind clock gates, under the specification's "
                         f"{arguments.limit:g}%")
    if misses:
        fail("; ".join(misses))
    print(f"PASS: {share:.2f}% of flops are behind clock gates, at least the specification's {arguments.limit:g}%")
    if arguments.expect_gate:
        print(f"PASS: each of the {len(arguments.expect_gate)} named gates clocks the flops expected")


def print_gate_kinds(netlist, nearest, ungated):
    """Gates and flops by the kind of the gate nearest to each flop, the strobe gates by name."""
    gates = Counter(gate_kind(name) for name, master in netlist.masters.items() if is_clock_gate(master))
    flops = Counter()
    for gate, count in nearest.items():
        flops[gate_kind(gate)] += count
    print("flops by the gate nearest to them:")
    print(f"  {'kind':24} {'gates':>6} {'flops':>7}")
    for kind in KINDS:
        print(f"  {kind + 's':24} {gates[kind]:6d} {flops[kind]:7d}")
        if kind == "strobe gate":
            for gate in sorted(name for name in nearest if gate_kind(name) == kind):
                print(f"    {gate:29} {nearest[gate]:7d}")
    print(f"  {'no gate':24} {'':6} {ungated:7d}")


def expected_gates(connectivity, nearest, expectations):
    """Flops below each named gate, through the gates under it, against the expected count."""
    if not expectations:
        return []
    below = Counter()
    for gate, count in nearest.items():
        seen = set()
        while gate is not None and gate not in seen:
            seen.add(gate)
            below[gate] += count
            gate = parent_gate(connectivity, gate)
    misses = []
    for gate, expected in expectations:
        master = connectivity.netlist.masters.get(gate)
        if master is None or not is_clock_gate(master):
            print(f"gate {gate}: not in the netlist, expected to clock {expected} flops")
            misses.append(f"no clock gate {gate} in the netlist")
            continue
        print(f"gate {gate} ({master}, {gate_kind(gate)}): {below[gate]} flops, {nearest[gate]} of them "
              f"directly, expected {expected}")
        if below[gate] != expected:
            misses.append(f"{gate} clocks {below[gate]} flops, not {expected}")
    return misses


if __name__ == "__main__":
    main()
