#!/usr/bin/env python3
"""Metal-only edit of ECO 2 on the spare-cell base, found by query, from the base's spares."""

import argparse
import math
import re
import sys

from eco1_netlist import EditError, Netlist, View, read_liberty, tcl_word
from spare_pool import PoolError, read_pool

LANES = 4
TILE_PAIRS = ((0, 1), (2, 3))
ADDRESS_BITS = 6
# id[7:4] goes from 1 to 2: read bit 4 falls and bit 5 rises at address 0
ID_FALLS = 4
ID_RISES = 5
CONTROL_BIT = 2


def family(master):
    """Cell function without its size: AO32x1_ASAP7_75t_L gives AO32."""
    return re.sub(r"(x\d+\w*?|xp\d+)_ASAP7_75t_\w+$", "", master)


class Edit:
    def __init__(self, netlist, pool):
        self.netlist = netlist
        self.free = {spare.instance: spare for spare in pool}
        self.used = []
        self.nets = []
        self.rewires = []
        self.notes = []

    def note(self, text):
        self.notes.append(text)
        print(text)

    def take(self, kind_of_cell, kinds, near, clusters=None):
        """The nearest free spare of a cell family in clusters of the given kinds."""
        choices = [spare for spare in self.free.values() if family(spare.master) == kind_of_cell
                   and spare.kind in kinds and (clusters is None or spare.cluster in clusters)]
        if not choices:
            raise EditError(f"no free {kind_of_cell} spare left in {kinds} clusters {clusters or ''}")
        spare = min(choices, key=lambda s: (math.hypot(s.x - near[0], s.y - near[1]), s.instance))
        del self.free[spare.instance]
        self.used.append(spare)
        return spare

    def new_net(self, name):
        if name in self.netlist.driver or name in self.netlist.loads or name in self.nets:
            raise EditError(f"net {name} is already in the design")
        self.nets.append(name)
        return name

    def gate(self, kind_of_cell, kinds, near, inputs, name, clusters=None):
        """A spare gate with its inputs on the given nets and its output on a new net."""
        spare = self.take(kind_of_cell, kinds, near, clusters)
        cell = self.netlist.library[spare.master]
        if sorted(inputs) != sorted(cell.inputs):
            raise EditError(f"{spare.master} has inputs {cell.inputs}, the edit gives {sorted(inputs)}")
        output = self.new_net(name)
        for pin, net in inputs.items():
            self.rewires.append((spare.instance, pin, net))
        self.rewires.append((spare.instance, cell.outputs[0], output))
        self.note(f"{name}: {spare.instance} ({spare.master}, cluster {spare.cluster})")
        return output, spare

    def move(self, instance, pin, net):
        self.rewires.append((instance, pin, net))


def flop_named(netlist, pattern):
    instance = netlist.find(pattern)
    if not netlist.library[netlist.masters[instance]].sequential:
        raise EditError(f"{instance} is not a flop")
    return instance


def true_net(edit, netlist, inverted, near, kinds, name, clusters=None):
    """A net of the true value behind a flop's QN: an inverter that the base has, or a spare."""
    for net, inversion in sorted(netlist.tree(inverted).items()):
        if inversion == 1:
            return net
    output, _ = edit.gate("INV", kinds, near, {"A": inverted}, name, clusters)
    return output


def scan_position(netlist, output):
    """The pin that takes a flop's scan output: the next flop's SI behind buffers, or a port."""
    pending = [output]
    seen = set()
    found = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads[net]:
            master = netlist.masters[instance]
            if pin == "SI":
                found.append((instance, pin, net))
            elif netlist.inverting_buffer(instance) is not None and re.match(r"^(BUF|HB|INV)", master):
                pending.append(netlist.output(instance))
    return found


def plan(netlist, pool):
    edit = Edit(netlist, pool)
    place = {spare.instance: (spare.x, spare.y) for spare in pool}

    # Control bit 2 on a register cluster's spare flop, beside bit 0
    bit0 = flop_named(netlist, "u_regs.cfg_depth_leq*")
    bit0_pins = netlist.pins[bit0]
    registers = [spare for spare in pool if spare.kind == "register"]
    if not registers:
        raise EditError("the pool has no register cluster")
    near_registers = (sum(s.x for s in registers) / len(registers), sum(s.y for s in registers) / len(registers))
    flop = edit.take("SDFH", {"register"}, near_registers)
    edit.note(f"control bit 2: {flop.instance} ({flop.master}, cluster {flop.cluster}) beside {bit0}")
    bit2_inverted = edit.new_net("u_regs.eco2_depth_always_n")
    edit.move(flop.instance, "QN", bit2_inverted)
    edit.move(flop.instance, "CLK", bit0_pins["CLK"])
    edit.move(flop.instance, "SE", bit0_pins["SE"])

    # Into the chain right after bit 0: the next flop's scan input, or the scan port
    following = scan_position(netlist, bit0_pins["QN"])
    if len(following) > 1:
        raise EditError(f"{bit0} feeds {len(following)} scan inputs")
    if following:
        successor, pin, net = following[0]
        edit.move(flop.instance, "SI", net)
        edit.move(successor, "SI", bit2_inverted)
        edit.note(f"scan: {bit0} -> {flop.instance} -> {successor}")
    else:
        raise EditError(f"{bit0} ends its chain, which the edit does not handle")

    # Next state: bit 0's own logic, repeated from spares for held_wdata[2] and bit 2
    data0 = flop_named(netlist, "u_regs.held_wdata[0]*")
    data2 = flop_named(netlist, "u_regs.held_wdata[2]*")
    substitutes = {bit0_pins["QN"]: bit2_inverted, netlist.pins[data0]["QN"]: netlist.pins[data2]["QN"]}
    view = View(netlist)
    cone = []
    pending = [bit0_pins["D"]]
    while pending:
        net = pending.pop()
        instance = netlist.logic_driver(net)
        if instance is None or instance in cone or len(cone) > 12:
            continue
        cone.append(instance)
        pending.extend(view.inputs(instance))
    tainted = dict(substitutes)
    copies = []
    progress = True
    while progress:
        progress = False
        for instance in cone:
            output = netlist.output(instance)
            if output not in tainted and any(item in tainted for item in view.inputs(instance)):
                tainted[output] = None
                copies.append(instance)
                progress = True
    if bit0_pins["D"] not in tainted:
        raise EditError(f"the next state of {bit0} does not read its own output and held_wdata[0]")
    # Copies are made inputs first, so each reads the copies of the gates before it
    pending = list(copies)
    number = 0
    while pending:
        ready = [instance for instance in pending
                 if all(tainted.get(net, "") is not None for net in view.inputs(instance))]
        if not ready:
            raise EditError(f"the copies of {pending} read each other")
        for instance in ready:
            cell = netlist.library[netlist.masters[instance]]
            inputs = {pin: tainted.get(net, net) for pin, net in netlist.pins[instance].items() if pin in cell.inputs}
            output, _ = edit.gate(family(netlist.masters[instance]), {"register"}, place[flop.instance], inputs,
                                  f"u_regs.eco2_depth_always_next{number}")
            tainted[netlist.output(instance)] = output
            edit.note(f"next state: {instance} ({netlist.masters[instance]}) repeated")
            pending.remove(instance)
            number += 1
    edit.move(flop.instance, "D", tainted[bit0_pins["D"]])
    bit2 = next((tainted[net] for net, inversion in netlist.tree(bit0_pins["QN"]).items()
                 if inversion == 1 and tainted.get(net)), None)
    if bit2 is None:
        bit2, _ = edit.gate("INV", {"register"}, place[flop.instance], {"A": bit2_inverted}, "u_regs.eco2_depth_always")

    # Read-back of bit 2 and id version 2, at the kept read value bits
    inverted_address = [netlist.pins[flop_named(netlist, f"u_regs.held_addr[{bit}]*")]["QN"] for bit in range(ADDRESS_BITS)]
    near = place[flop.instance]
    low12, _ = edit.gate("AND2", {"register"}, near, {"A": inverted_address[1], "B": inverted_address[2]}, "u_regs.eco2_address_low12")
    low34, _ = edit.gate("AND2", {"register"}, near, {"A": inverted_address[3], "B": inverted_address[4]}, "u_regs.eco2_address_low34")
    low14, _ = edit.gate("AND2", {"register"}, near, {"A": low12, "B": low34}, "u_regs.eco2_address_low14")
    high_zero, _ = edit.gate("AND2", {"register"}, near, {"A": low14, "B": inverted_address[5]}, "u_regs.eco2_address_high_zero")
    address0 = true_net(edit, netlist, inverted_address[0], near, {"register"}, "u_regs.eco2_address0")
    read = {}
    for bit in (CONTROL_BIT, ID_FALLS, ID_RISES):
        name = f"u_regs.read_value[{bit}]"
        if name not in netlist.driver:
            raise EditError(f"the kept net {name} is not in the netlist")
        read[bit] = name
    control_read, _ = edit.gate("AO32", {"register"}, near,
                                {"A1": high_zero, "A2": address0, "A3": bit2, "B1": read[CONTROL_BIT], "B2": read[CONTROL_BIT]},
                                "u_regs.eco2_read_value2")
    not_id, _ = edit.gate("NAND2", {"register"}, near, {"A": high_zero, "B": inverted_address[0]}, "u_regs.eco2_not_id")
    falls_read, _ = edit.gate("AND2", {"register"}, near, {"A": read[ID_FALLS], "B": not_id}, "u_regs.eco2_read_value4")
    rises_read, _ = edit.gate("AO21", {"register"}, near,
                              {"A1": high_zero, "A2": inverted_address[0], "B": read[ID_RISES]}, "u_regs.eco2_read_value5")
    for bit, net in ((CONTROL_BIT, control_read), (ID_FALLS, falls_read), (ID_RISES, rises_read)):
        readers = list(netlist.loads[read[bit]])
        if not readers:
            raise EditError(f"{read[bit]} has no reader")
        for instance, pin in readers:
            edit.move(instance, pin, net)
        edit.note(f"read value bit {bit}: {len(readers)} readers moved")

    # Pass bits: t = b2 & d2_valid_q once per tile pair, then each hook takes t and its mask bit
    valid = flop_named(netlist, "u_depth.u_test.d2_valid_q*")
    centre = {}
    for spare in pool:
        if spare.kind == "depth":
            centre.setdefault(spare.cluster, (spare.x, spare.y))
    if len(centre) != len(TILE_PAIRS):
        raise EditError(f"{len(centre)} depth clusters, not {len(TILE_PAIRS)}")
    hooks = [f"eco_hook_pass{lane}" for lane in range(LANES)]
    for hook in hooks:
        if hook not in netlist.masters:
            raise EditError(f"no hook {hook}")
    # The tile pairs stand west to east, lanes 0 and 1 first, each with its cluster in its channel
    depth_clusters = sorted(centre, key=lambda cluster: centre[cluster])
    for pair, cluster in zip(TILE_PAIRS, depth_clusters):
        lanes = [hooks[lane] for lane in pair]
        term, spare = edit.gate("NOR2", {"depth"}, centre[cluster],
                                {"A": bit2_inverted, "B": netlist.pins[valid]["QN"]},
                                f"u_depth.u_test.eco2_always_valid{pair[0]}{pair[1]}", clusters={cluster})
        for lane, hook in zip(pair, lanes):
            mask = flop_named(netlist, f"u_depth.u_test.d2_mask_q[{lane}]*")
            covered = true_net(edit, netlist, netlist.pins[mask]["QN"], centre[cluster], {"depth"},
                               f"u_depth.u_test.eco2_mask{lane}", clusters={cluster})
            edit.move(hook, "A1", term)
            edit.move(hook, "A2", covered)
            edit.note(f"lane {lane}: {hook} takes {term} and {covered}")
    return edit


def check(netlist, edit):
    seen = set()
    for instance, pin, net in edit.rewires:
        if (instance, pin) in seen:
            raise EditError(f"{instance} {pin} is moved twice")
        seen.add((instance, pin))
        if instance not in netlist.masters:
            raise EditError(f"{instance} is not in the netlist")
        if net not in netlist.driver and net not in netlist.loads and net not in edit.nets:
            raise EditError(f"{instance} {pin} goes to {net}, which is not in the netlist")


def write(edit, path, pool, used_path, remaining_path):
    with open(path, "w") as handle:
        handle.write("# Netlist edit of ECO 2, written by scripts/eco2_netlist.py\n")
        for note in edit.notes:
            handle.write(f"# {note}\n")
        handle.write("set eco_nets {}\nset eco_cells {}\nset eco_rewires {}\n")
        for net in edit.nets:
            handle.write(f"lappend eco_nets {tcl_word(net)}\n")
        for instance, pin, net in edit.rewires:
            handle.write(f"lappend eco_rewires [list {tcl_word(instance)} {pin} {tcl_word(net)}]\n")
        handle.write("set eco_spares {}\n")
        for spare in edit.used:
            handle.write(f"lappend eco_spares {tcl_word(spare.instance)}\n")
    header = "cluster\tkind\tinstance\tmaster\tx_um\ty_um\n"
    used = {spare.instance for spare in edit.used}
    with open(used_path, "w") as handle:
        handle.write(header)
        for spare in edit.used:
            handle.write(f"{spare.cluster}\t{spare.kind}\t{spare.instance}\t{spare.master}\t{spare.x:.3f}\t{spare.y:.3f}\n")
    with open(remaining_path, "w") as handle:
        handle.write(header)
        for spare in pool:
            if spare.instance not in used:
                handle.write(f"{spare.cluster}\t{spare.kind}\t{spare.instance}\t{spare.master}\t{spare.x:.3f}\t{spare.y:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--pool", required=True, help="the base's spare pool")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True, help="edit plan for the layout stage")
    parser.add_argument("--used", required=True, help="spares that the edit takes")
    parser.add_argument("--remaining", required=True, help="spares left for later edits")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    try:
        pool = read_pool(args.pool)
        missing = [spare.instance for spare in pool if spare.instance not in netlist.masters]
        if missing:
            raise EditError(f"{len(missing)} spares of the pool are not in the netlist, such as {missing[:3]}")
        edit = plan(netlist, pool)
        check(netlist, edit)
    except (EditError, PoolError) as error:
        sys.exit(f"eco2 edit: {error}")
    write(edit, args.output, pool, args.used, args.remaining)
    clusters = {}
    for spare in edit.used:
        clusters.setdefault(spare.cluster, []).append(family(spare.master))
    for cluster, cells in sorted(clusters.items()):
        print(f"cluster {cluster}: {len(cells)} spares used ({', '.join(sorted(cells))})")
    print(f"eco2 edit: {len(edit.used)} spares, {len(edit.nets)} new nets, {len(edit.rewires)} pins moved, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
