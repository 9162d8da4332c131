#!/usr/bin/env python3
"""Netlist edit of ECO 3 on a signed-off layout: resolve_base stored with the rast_last beat."""

import argparse
import re
import sys

from check_floorplan import read_settings
from eco1_changes import read_def
from eco1_netlist import INSTANCE, KEYWORDS, EditError, Netlist, Plan, check_plan, plain, read_liberty
from eco1_netlist import write_plan as write_edit

BASE_LOW = 4
BASE_BITS = 28
ENTRIES = 2
TILE_BITS = 14
SELECT_GROUP = 7
# Each copied clock gate drives twice the registers of the original. The kit's plain gates all
# load the clock alike, so a larger one costs the clock leaf nothing more.
GATE_MASTER = "ICGx4"
RESOLVE = "u_depth.u_resolve."
INPUT = "u_depth.u_input."


def flop(netlist, prefix):
    """The one register whose name is prefix followed by its cell suffix."""
    found = [name for name in netlist.masters if name.startswith(prefix + "$")]
    if len(found) != 1:
        raise EditError(f"{prefix} matches {len(found)} registers, not one")
    return found[0]


def output_net(netlist, instance):
    pins = netlist.pins[instance]
    net = pins.get("QN")
    if not net:
        raise EditError(f"{instance} has no QN net")
    return net


def vt_suffix(master):
    match = re.search(r"(_ASAP7_75t_\w+)$", master)
    if not match:
        raise EditError(f"no threshold suffix in {master}")
    return match.group(1)


def base_loads(netlist, net):
    """Pins that read a cfg_resolve_base register, through buffers and inverters outside the
    resolve, each with 1 where it sees the true value (the register's QN net is inverted)."""
    loads = []
    true_nets = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, value = pending.pop()
        if value:
            true_nets.append(current)
        for instance, pin in netlist.loads[current]:
            inversion = netlist.inverting_buffer(instance)
            if inversion is None or instance.startswith(RESOLVE):
                loads.append((instance, pin, value))
                continue
            following = netlist.output(instance)
            if following and following not in seen:
                seen.add(following)
                pending.append((following, value ^ inversion))
    return loads, sorted(true_nets)


def scan_next(netlist, net):
    """The next chain register from a net, and the pin at which the scan path to it can be
    moved: the first pin from which buffers lead to that register's SI and nowhere else."""
    found = []
    pending = [(net, [])]
    while pending:
        current, path = pending.pop()
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SI":
                found.append((path + [(instance, pin)], instance))
            elif netlist.inverting_buffer(instance) is not None:
                pending.append((netlist.output(instance), path + [(instance, pin)]))
    if len(found) != 1:
        raise EditError(f"scan path from {net} reaches {len(found)} scan inputs, not one")
    path, following = found[0]
    start = len(path) - 1
    while start > 0:
        buffer = path[start - 1][0]
        if len(netlist.loads[netlist.output(buffer)]) != 1:
            break
        start -= 1
    return path[start], following


def chain(netlist, port_net):
    flops = []
    net = port_net
    while True:
        try:
            _pin, following = scan_next(netlist, net)
        except EditError:
            break
        flops.append(following)
        net = output_net(netlist, following)
        if len(flops) > 100000:
            raise EditError(f"the chain from {port_net} loops")
    return flops


def plan_edit(netlist, reference, components, settings):
    plan = Plan()

    # New registers, named as synthesis of the patched RTL names them
    new_names = sorted((name for name in reference if name.startswith(INPUT + "entry_base_q[")),
                       key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if len(new_names) != ENTRIES * BASE_BITS:
        raise EditError(f"the reference has {len(new_names)} entry_base_q registers, not {ENTRIES * BASE_BITS}")
    for index, name in enumerate(new_names):
        if int(re.search(r"\[(\d+)\]", name).group(1)) != index or name in netlist.masters:
            raise EditError(f"unexpected reference register {name}")
    missing = sorted(name for name in reference if "$_" in name and "clockgate" not in name
                     and name not in netlist.masters and name not in new_names)
    for name in missing:
        plan.note(f"{name} of the reference is not in the netlist by that name")

    # Each entry's clock gates are copied from those of its tile registers, so that the tile
    # registers keep their clock arrival and hold margins
    tiles = [flop(netlist, f"{INPUT}entry_tile_q[{index}]") for index in range(ENTRIES * TILE_BITS)]
    master = netlist.masters[tiles[0]]
    suffix = vt_suffix(master)
    clocks = []
    enables = []
    for entry in range(ENTRIES):
        group = tiles[entry * TILE_BITS:(entry + 1) * TILE_BITS]
        nets = sorted({netlist.pins[tile]["CLK"] for tile in group})
        copies = []
        for net in nets:
            driver = netlist.driver.get(net)
            if driver is None or not netlist.masters[driver[0]].startswith("ICG"):
                raise EditError(f"entry {entry}'s tile clock {net} is not driven by a clock gate")
            for other, pin in netlist.loads[net]:
                if pin == "CLK" and other not in group:
                    raise EditError(f"{net} also clocks {other}, outside entry {entry}'s tile registers")
            gate, gate_pin = driver
            number = len(clocks) * len(nets) + len(copies)
            gated = plan.add_net(f"{INPUT}eco3_gated_clock_{number}")
            pins = {pin: connected for pin, connected in netlist.pins[gate].items() if pin != gate_pin}
            pins[gate_pin] = gated
            plan.add_cell(f"{INPUT}eco3_clock_gate_{number}", GATE_MASTER + suffix, pins)
            copies.append(gated)
            plan.note(f"entry {entry}: {gate} ({netlist.masters[gate]}) copied as {GATE_MASTER} for the new registers")
        clocks.append(copies)
        enables.append(netlist.pins[group[0]]["SE"])

    # Read pointer of the buffer, both ways, for each group of bits. Small groups keep the new
    # nets local, so that the placement can put their cells beside the selectors.
    pointer = flop(netlist, f"{INPUT}read_pointer_q")
    pointer_n = output_net(netlist, pointer)
    selects = []
    for group in range(BASE_BITS // SELECT_GROUP):
        select = plan.add_net(f"{INPUT}eco3_read_pointer_{group}")
        select_n = plan.add_net(f"{INPUT}eco3_read_pointer_n_{group}")
        plan.add_cell(select, "INVx1" + suffix, {"A": pointer_n, "Y": select})
        plan.add_cell(select_n, "INVx1" + suffix, {"A": select, "Y": select_n})
        selects.append((select, select_n))

    registers = {}
    moved = 0
    for bit in range(BASE_LOW, BASE_LOW + BASE_BITS):
        source = flop(netlist, f"u_regs.cfg_resolve_base[{bit}]")
        loads, true_nets = base_loads(netlist, output_net(netlist, source))
        resolve = [load for load in loads if load[0].startswith(RESOLVE) and load[1] != "SI"]
        others = [load for load in loads if not (load[0].startswith(RESOLVE) and load[1] != "SI")]
        for instance, pin, _value in others:
            if pin != "SI" and not instance.startswith("u_regs."):
                raise EditError(f"cfg_resolve_base[{bit}] reaches {instance} {pin}, neither the resolve nor the registers")
        if not resolve:
            raise EditError(f"cfg_resolve_base[{bit}] reaches no pin of the resolve")

        # The stored value is the register's true one, as synthesis stores it, through a hold
        # cell: the register's clock is a gated one, later than that of cfg_resolve_base
        if true_nets:
            value = true_nets[0]
        else:
            value = plan.add_net(f"{INPUT}eco3_base_value_{bit}")
            plan.add_cell(value, "INVx1" + suffix, {"A": output_net(netlist, source), "Y": value})
        data = plan.add_net(f"{INPUT}eco3_base_d_{bit}")
        plan.add_cell(data, "HB3xp67" + suffix, {"A": value, "Y": data})

        outputs = []
        for entry in range(ENTRIES):
            index = entry * BASE_BITS + bit - BASE_LOW
            name = new_names[index]
            stored_n = plan.add_net(f"{INPUT}eco3_base_q_n_{index}")
            clock = clocks[entry][(bit - BASE_LOW) * len(clocks[entry]) // BASE_BITS]
            registers[name] = {"CLK": clock, "D": data, "SE": enables[entry], "QN": stored_n}
            outputs.append(stored_n)

        # The head entry's base, both ways
        select, select_n = selects[(bit - BASE_LOW) // SELECT_GROUP]
        selected_n = plan.add_net(f"{INPUT}eco3_issue_base_n_{bit}")
        plan.add_cell(selected_n, "AO22x1" + suffix,
                      {"A1": select, "A2": outputs[1], "B1": select_n, "B2": outputs[0], "Y": selected_n})
        selected = None
        for instance, pin, value in resolve:
            if value and selected is None:
                selected = plan.add_net(f"{INPUT}eco3_issue_base_{bit}")
                plan.add_cell(selected, "INVx1" + suffix, {"A": selected_n, "Y": selected})
            plan.rewire(instance, pin, selected if value else selected_n)
            moved += 1
        plan.note(f"resolve_base[{bit}]: {len(resolve)} resolve pins moved, data from {data}")

    # Scan: the new registers join the core chains in equal shares, each share behind the chain
    # register nearest the tile registers, through slow hold cells onto the gated clock and off it
    core_chains = int(settings["scan_chains_core"])
    if len(registers) % core_chains:
        raise EditError(f"{len(registers)} new registers do not split evenly over {core_chains} chains")
    share = len(registers) // core_chains
    places = [components[tile][2:4] for tile in tiles if tile in components]
    if len(places) != len(tiles):
        raise EditError("a tile register is not placed in the DEF")
    centre_x = sum(int(x) for x, _y in places) / len(places)
    centre_y = sum(int(y) for _x, y in places) / len(places)
    # Registers on one clock gate follow each other, so that no link between them crosses gates
    names = sorted(registers, key=lambda name: (registers[name]["CLK"], int(re.search(r"\[(\d+)\]", name).group(1))))
    for index in range(core_chains):
        flops = chain(netlist, f"scan_in[{index}]")
        if len(flops) < 2:
            raise EditError(f"chain {index} has {len(flops)} flops")

        def distance(name):
            x, y = components[name][2:4]
            return abs(int(x) - centre_x) + abs(int(y) - centre_y)

        after = min(flops[:-1], key=distance)
        link = output_net(netlist, after)
        (load, load_pin), _following = scan_next(netlist, link)
        previous = plan.add_net(f"{INPUT}eco3_scan_in_{index}")
        plan.add_cell(previous, "HB3xp67" + suffix, {"A": link, "Y": previous})
        for name in names[index * share:(index + 1) * share]:
            registers[name]["SI"] = previous
            previous = registers[name]["QN"]
        leaving = plan.add_net(f"{INPUT}eco3_scan_out_{index}")
        plan.add_cell(leaving, "HB3xp67" + suffix, {"A": previous, "Y": leaving})
        plan.rewire(load, load_pin, leaving)
        plan.note(f"scan chain {index}: {share} registers after {after} ({len(flops)} flops before)")

    # The database holds a name from the netlist with its brackets escaped
    for name, pins in registers.items():
        plan.add_cell(name.replace("[", "\\[").replace("]", "\\]"), master, pins)
    plan.note(f"{len(registers)} registers, {moved} resolve pins moved")
    return plan


def write_plan(plan, path):
    write_edit(plan, path)
    with open(path) as handle:
        lines = handle.readlines()
    lines[0] = "# Netlist edit of ECO 3, written by scripts/eco3_netlist.py\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the signed-off layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the signed-off layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--settings", required=True, help="the layout's settings.tcl")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    with open(args.reference) as handle:
        reference = [plain(match.group(2)) for match in INSTANCE.finditer(handle.read())
                     if match.group(1) not in KEYWORDS]
    components, _nets, _pins = read_def(args.def_path)
    components = {name.replace("\\", ""): value for name, value in components.items()}
    try:
        plan = plan_edit(netlist, reference, components, read_settings(args.settings))
        check_plan(netlist, plan)
    except EditError as error:
        sys.exit(f"eco3 edit: {error}")
    write_plan(plan, args.output)
    print(f"eco3 edit: {len(plan.cells)} cells, {len(plan.nets)} nets and {len(plan.rewires)} pins moved, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
