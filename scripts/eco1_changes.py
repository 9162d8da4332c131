#!/usr/bin/env python3
"""Cells and nets that a layout ECO changed, from the DEF before and after."""

import argparse
import hashlib
import re
import sys

FILLER = re.compile(r"^FILLER")


def read_def(path):
    """Components as {name: (master, status, x, y, orientation)}, a digest of each net, and the
    net at every cell pin."""
    components = {}
    nets = {}
    pin_nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            name = text.split()[1]
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)"
                                 r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", text)
                if not match:
                    sys.exit(f"eco1 changes: component line not understood in {path}: {text[:120]}")
                components[name] = match.groups()[1:]
            else:
                routing = text.split("+ ROUTED", 1)
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
                for connection in connections:
                    pin_nets[connection] = name
                pins = " ".join(sorted(" ".join(pin) for pin in connections))
                wires = routing[1] if len(routing) > 1 else ""
                nets[name] = (hashlib.sha256(pins.encode()).hexdigest(), hashlib.sha256(wires.encode()).hexdigest())
    if not components or not nets:
        sys.exit(f"eco1 changes: no components or nets in {path}")
    return components, nets, pin_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--result", required=True, help="DEF of the ECO layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old_cells, old_nets, old_pins = read_def(args.start)
    new_cells, new_nets, new_pins = read_def(args.result)

    def cells(table):
        return {name: entry for name, entry in table.items() if not FILLER.match(entry[0])}

    old = cells(old_cells)
    new = cells(new_cells)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = sorted(set(old) & set(new))
    resized = [name for name in kept if old[name][0] != new[name][0]]
    moved = [name for name in kept if old[name][2:] != new[name][2:]]
    status = [name for name in kept if old[name][1] != new[name][1]]
    fillers = (len(old_cells) - len(old), len(new_cells) - len(new))
    kept_set = set(kept)
    rewired = sorted({instance for (instance, pin) in set(old_pins) | set(new_pins)
                      if instance in kept_set and old_pins.get((instance, pin)) != new_pins.get((instance, pin))})

    reconnected = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][1] != new_nets[name][1])
    new_net_names = sorted(set(new_nets) - set(old_nets))
    gone_nets = sorted(set(old_nets) - set(new_nets))

    lines = [
        f"start: {args.start}",
        f"result: {args.result}",
        f"cells added: {len(added)}",
        f"cells removed: {len(removed)}",
        f"cells resized: {len(resized)}",
        f"cells moved: {len(moved)}",
        f"cells with another placement status: {len(status)}",
        f"cells kept with other connections: {len(rewired)}",
        f"cells changed (added, removed, resized): {len(added) + len(removed) + len(resized)}",
        f"fillers: {fillers[0]} before, {fillers[1]} after",
        f"nets added: {len(new_net_names)}",
        f"nets removed: {len(gone_nets)}",
        f"nets with other pins: {len(reconnected)}",
        f"nets rerouted: {len(rerouted) + len(new_net_names)}",
        "",
        "added:",
        *[f"  {name} {new[name][0]}" for name in added],
        "removed:",
        *[f"  {name} {old[name][0]}" for name in removed],
        "resized:",
        *[f"  {name} {old[name][0]} -> {new[name][0]}" for name in resized],
        "moved:",
        *[f"  {name} ({old[name][2]} {old[name][3]} {old[name][4]}) -> ({new[name][2]} {new[name][3]} {new[name][4]})"
          for name in moved],
        "kept with other connections:",
        *[f"  {name} {new[name][0]}" for name in rewired],
        "nets with other pins:",
        *[f"  {name}" for name in reconnected],
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:14]:
        print(f"eco1 changes: {line}")
    print(f"eco1 changes: written to {args.output}")


if __name__ == "__main__":
    main()
