#!/usr/bin/env python3
"""Netlist edit of ECO 1 on the released layout, found by query and checked locally."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Limits of the local proofs: free inputs of one exhaustive check, and fanout levels that a
# changed value may travel before it must be masked
MOST_FREE_INPUTS = 20
WINDOW_LEVELS = 3

CONTROL_ADDRESS = 1
QUAD_LANES = 4


class EditError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Library

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.function = None
        self.sequential = False
        self.evaluate = None


def compile_function(text, inputs):
    if text.strip() == "1":
        return lambda ones, *values: ones
    if text.strip() == "0":
        return lambda ones, *values: 0
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*(\w+)", r"(ones ^ \1)", expression)
    expression = re.sub(r"!\s*\(", "ones ^ (", expression)
    return eval("lambda ones, " + ", ".join(inputs) + ": " + expression)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                cell.sequential = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                target = cell.outputs if match.group(1) == "output" else cell.inputs
                if pin not in cell.inputs + cell.outputs:
                    target.append(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and pin and pin in cell.outputs:
                cell.function = match.group(1)
    for cell in cells.values():
        if cell.function and not cell.sequential and len(cell.outputs) == 1:
            cell.evaluate = compile_function(cell.function, cell.inputs)
    return cells


# Netlist

class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            self.masters[name] = master
            self.pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            cell = library.get(master)
            for pin, net in self.pins[name].items():
                if not net:
                    continue
                if cell and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.library.get(self.masters[instance])

    def find(self, pattern):
        """The one instance whose name matches a glob pattern."""
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name in self.masters if expression.match(name))
        if len(found) != 1:
            raise EditError(f"{pattern} matches {len(found)} instances, not one")
        return found[0]

    def output(self, instance):
        cell = self.cell(instance)
        return self.pins[instance].get(cell.outputs[0]) if cell and cell.outputs else None

    def logic_driver(self, net):
        """The combinational cell that drives a net, or None at a flop, port, macro or tie."""
        driver = self.driver.get(net)
        if driver is None:
            return None
        cell = self.cell(driver[0])
        if cell is None or cell.evaluate is None or not cell.inputs:
            return None
        return driver[0]

    def inverting_buffer(self, instance):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        cell = self.cell(instance)
        if cell is None or cell.evaluate is None or len(cell.inputs) != 1:
            return None
        value = cell.evaluate(1, 1) & 1
        low = cell.evaluate(1, 0) & 1
        if (value, low) == (1, 0):
            return 0
        if (value, low) == (0, 1):
            return 1
        return None

    def tree(self, net):
        """Nets reached from a net through buffers and inverters, with their inversion."""
        reached = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads[current]:
                inversion = self.inverting_buffer(instance)
                if inversion is None:
                    continue
                output = self.output(instance)
                if output and output not in reached:
                    reached[output] = reached[current] ^ inversion
                    pending.append(output)
        return reached


# Exhaustive proofs over a cut
#
# A check compares nets between the released netlist and an edited view of it. Nets at the
# cut are free inputs, which can only add cases, so equality over every input pattern proves
# equality in the design.

class View:
    def __init__(self, netlist, rewired=None):
        self.netlist = netlist
        self.rewired = rewired or {}

    def driver(self, net):
        return self.netlist.logic_driver(net)

    def master(self, instance):
        return self.netlist.masters[instance]

    def inputs(self, instance):
        cell = self.netlist.library[self.master(instance)]
        pins = self.netlist.pins[instance]
        return [self.rewired.get((instance, pin), pins[pin]) for pin in cell.inputs]


def patterns(count):
    size = 1 << count
    ones = (1 << size) - 1
    values = []
    for index in range(count):
        half = 1 << index
        unit = ((1 << half) - 1) << half
        values.append(unit * (ones // ((1 << (2 * half)) - 1)))
    return ones, values


def evaluate(view, targets, cut):
    ones, values = patterns(len(cut))
    known = dict(zip(cut, values))

    def value(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in known:
                pending.pop()
                continue
            instance = view.driver(current)
            if instance is None:
                raise EditError(f"net {current} has no driver inside the cut")
            inputs = view.inputs(instance)
            missing = [item for item in inputs if item not in known]
            if missing:
                pending.extend(missing)
                continue
            cell = view.netlist.library[view.master(instance)]
            known[current] = cell.evaluate(ones, *[known[item] for item in inputs]) & ones
            pending.pop()
        return known[net]

    return [value(net) for net in targets]


def cone_paths(views, net, depth):
    """Nets behind a net up to a depth, each with its distance and the net it was reached from."""
    reached = {net: (0, None)}
    frontier = [net]
    for distance in range(1, depth + 1):
        following = []
        for current in frontier:
            for view in views:
                instance = view.driver(current)
                if instance is None:
                    continue
                for item in view.inputs(instance):
                    if item not in reached:
                        reached[item] = (distance, current)
                        following.append(item)
        frontier = following
    return reached


def prove_equal(views, targets, dirty):
    """True when the targets take the same value in both views over every input of a cut."""
    expanded = set()
    cut = set()

    def expand(net):
        expanded.add(net)
        cut.discard(net)
        for view in views:
            instance = view.driver(net)
            if instance is None:
                continue
            for item in view.inputs(instance):
                if item not in expanded:
                    cut.add(item)

    def openable(net):
        return any(view.driver(net) is not None for view in views)

    for net in targets:
        expand(net)
    changed = True
    while changed:
        changed = False
        for net in sorted(cut & dirty):
            expand(net)
            changed = True

    while True:
        ordered = sorted(cut)
        if len(ordered) > MOST_FREE_INPUTS:
            return False
        old, new = (evaluate(view, targets, ordered) for view in views)
        if old == new:
            return True

        # Open the shortest path on which two free inputs meet
        paths = {net: cone_paths(views, net, 8) for net in ordered if openable(net)}
        best = None
        for first in paths:
            for second in ordered:
                if second == first:
                    continue
                other = paths.get(second, {second: (0, None)})
                for meeting, (distance, _) in paths[first].items():
                    if meeting in other:
                        total = distance + other[meeting][0]
                        if best is None or total < best[0]:
                            best = (total, first, second, meeting)
        if best is None:
            return False
        _, first, second, meeting = best
        for start in (first, second):
            chain = paths.get(start, {start: (0, None)})
            step = chain[meeting][1]
            while step is not None:
                if step not in expanded:
                    expand(step)
                step = chain[step][1]


def prove_rewiring(netlist, rewired, new_net):
    """Checks that reading new_net at the rewired pins changes no value seen past a small window."""
    old = View(netlist)
    new = View(netlist, rewired)
    changed = sorted({instance for instance, _ in rewired})
    dirty = set()
    pending = [netlist.output(instance) for instance in changed]
    for level in range(WINDOW_LEVELS + 1):
        for net in pending:
            dirty.add(net)
        failed = [net for net in pending if not prove_equal((old, new), [net], dirty)]
        if not failed:
            return level
        following = []
        for net in failed:
            for instance, pin in netlist.loads[net]:
                if netlist.logic_driver(netlist.output(instance) or "") != instance:
                    raise EditError(f"a changed value on {net} reaches {instance} {pin}, past the logic")
                following.append(netlist.output(instance))
        pending = sorted(set(following))
    raise EditError(f"rewiring to {new_net} changes values beyond {WINDOW_LEVELS} levels")


# Finding the edit

class Plan:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.rewires = []
        self.notes = []

    def add_net(self, name):
        self.nets.append(name)
        return name

    def add_cell(self, name, master, pins):
        # A cell may not share its name with a net, which netlist readers refuse
        if name in self.nets:
            name = name + "_gate"
        self.cells.append((name, master, dict(pins)))
        return name

    def rewire(self, instance, pin, net):
        self.rewires.append((instance, pin, net))

    def note(self, text):
        self.notes.append(text)
        print(text)


def unique_load(netlist, net, what):
    loads = [(instance, pin) for instance, pin in netlist.loads[net] if pin != "SI"]
    if len(loads) != 1:
        raise EditError(f"{what} ({net}) has {len(loads)} logic loads, not one")
    return loads[0]


def fanin_cone(netlist, net, depth):
    cone = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, level = pending.pop()
        instance = netlist.logic_driver(current)
        if instance is None or instance in seen or level >= depth:
            continue
        seen.add(instance)
        cone.append(instance)
        for item in View(netlist).inputs(instance):
            pending.append((item, level + 1))
    return cone


def copy_next_state(netlist, plan, flop, substitutes, scope):
    """Copies the part of a flop's next-state logic that reads the given nets."""
    cone = fanin_cone(netlist, netlist.pins[flop]["D"], 8)
    tainted = dict(substitutes)
    copies = []
    progress = True
    while progress:
        progress = False
        for instance in cone:
            output = netlist.output(instance)
            if output in tainted:
                continue
            inputs = View(netlist).inputs(instance)
            if any(item in tainted for item in inputs):
                tainted[output] = plan.add_net(f"{scope}.eco1_greater_next{len(copies)}")
                copies.append(instance)
                progress = True
    for instance in copies:
        pins = {pin: tainted.get(net, net) for pin, net in netlist.pins[instance].items()}
        plan.add_cell(tainted[netlist.output(instance)], netlist.masters[instance], pins)
        plan.note(f"next state: {instance} ({netlist.masters[instance]}) copied")
    data = netlist.pins[flop]["D"]
    if data not in tainted:
        raise EditError(f"the next state of {flop} does not read {sorted(substitutes)}")
    return tainted[data]


def function_of(netlist, net, leaves):
    """Truth table of a net over the given leaf nets, or None if it reads other nets."""
    cut = []
    pending = [net]
    seen = set()
    view = View(netlist)
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in leaves:
            cut.append(current)
            continue
        instance = netlist.logic_driver(current)
        if instance is None or len(seen) > 60:
            return None
        pending.extend(view.inputs(instance))
    ordered = [leaf for leaf in leaves if leaf in cut]
    if len(ordered) != len(leaves):
        return None
    return evaluate(view, [net], ordered)[0]


def plan_edit(netlist, reference_names):
    plan = Plan()

    # Registers by name
    leq = netlist.find("u_regs.cfg_depth_leq$*")
    greater_names = [name for name in reference_names if name.startswith("u_regs.cfg_depth_greater$")]
    if len(greater_names) != 1:
        raise EditError(f"the reference netlist has {len(greater_names)} cfg_depth_greater flops, not one")
    greater = greater_names[0]
    write_data = [netlist.find(f"u_regs.held_wdata[{bit}]$*") for bit in (0, 1)]
    valid = netlist.find("u_depth.u_test.d2_valid_q$*")
    masks = [netlist.find(f"u_depth.u_test.d2_mask_q[{lane}]$*") for lane in range(QUAD_LANES)]
    read_hold = [netlist.find(f"u_regs.read_hold[{bit}]$*") for bit in (0, 1)]
    address = [netlist.find(f"u_regs.held_addr[{bit}]$*") for bit in range(6)]
    for flop in [leq, valid, *write_data, *masks, *read_hold, *address]:
        if "QN" not in netlist.pins[flop] or not netlist.pins[flop]["QN"]:
            raise EditError(f"{flop} has no QN output")
    plan.note(f"depth function register: {leq} ({netlist.masters[leq]})")

    # New flop beside cfg_depth_leq, on its clock and scan enable
    leq_pins = netlist.pins[leq]
    greater_n = plan.add_net("u_regs.cfg_depth_greater_n")
    next_state = copy_next_state(netlist, plan, leq, {
        leq_pins["QN"]: greater_n,
        netlist.pins[write_data[0]]["QN"]: netlist.pins[write_data[1]]["QN"],
    }, "u_regs")
    plan.add_cell(greater, netlist.masters[leq], {
        "CLK": leq_pins["CLK"], "SE": leq_pins["SE"], "SI": leq_pins["QN"], "D": next_state, "QN": greater_n})
    plan.note(f"new flop: {greater} ({netlist.masters[leq]}) on clock net {leq_pins['CLK']}")

    # Scan: the new flop follows cfg_depth_leq in its chain
    leq_tree = netlist.tree(leq_pins["QN"])
    successors = [(instance, net) for net in leq_tree for instance, pin in netlist.loads[net] if pin == "SI"]
    if len(successors) != 1:
        raise EditError(f"{leq} feeds {len(successors)} scan inputs, not one")
    plan.rewire(successors[0][0], "SI", greater_n)
    plan.note(f"scan: {leq} -> {greater} -> {successors[0][0]}")

    # Compare select: every load of cfg_depth_leq in the depth unit reads leq XOR greater.
    # A buffer whose loads all lie there moves as a whole.
    def depth_only(net):
        for instance, pin in netlist.loads[net]:
            if pin == "SI":
                return False
            if netlist.inverting_buffer(instance) is not None:
                if not depth_only(netlist.output(instance)):
                    return False
            elif not instance.startswith("u_depth."):
                return False
        return True

    moves = []

    def visit(net, inversion):
        for instance, pin in netlist.loads[net]:
            step = netlist.inverting_buffer(instance)
            if pin == "SI":
                continue
            if step is not None and depth_only(netlist.output(instance)):
                moves.append((instance, pin, net, inversion))
            elif step is not None:
                visit(netlist.output(instance), inversion ^ step)
            elif instance.startswith("u_depth."):
                moves.append((instance, pin, net, inversion))

    # QN holds !leq
    visit(leq_pins["QN"], 1)
    if not moves:
        raise EditError(f"{leq} has no load in the depth unit")
    select_nets = {}
    for instance, pin, net, inversion in moves:
        if inversion not in select_nets:
            # XNOR of a leq net and greater's QN keeps the polarity of the leq net
            name = "u_depth.u_test.eco1_compare_leq" + ("_n" if inversion else "")
            select_nets[inversion] = plan.add_net(name)
            plan.add_cell(name, "XNOR2x1_ASAP7_75t_L", {"A": net, "B": greater_n, "Y": name})
        plan.rewire(instance, pin, select_nets[inversion])
    plan.note(f"compare select: {len(moves)} pins in the depth unit move to leq XOR greater, "
              + ", ".join(f"{instance} {pin}" for instance, pin, _, _ in moves))

    # Pass bit of each lane. The mask flop has one logic load, which ORs !mask and !valid
    # into the lane's fail term. An OR of that term with its sibling nets gives !pass. Every
    # other reader of these nets moves onto the OR's output, where local proofs show that no
    # value seen past a few levels changes, so the OR's output is then the only way to pass.
    valid_n = netlist.pins[valid]["QN"]
    for lane, mask in enumerate(masks):
        mask_n = netlist.pins[mask]["QN"]
        merge, _ = unique_load(netlist, mask_n, f"d2_mask_q[{lane}]")
        merged = netlist.output(merge)
        candidates = []
        for instance, pin in netlist.loads[merged]:
            cell = netlist.cell(instance)
            if cell is None or cell.evaluate is None:
                continue
            ones, values = patterns(len(cell.inputs))
            if cell.evaluate(ones, *values) & ones == ones ^ 1:
                siblings = [net for net in View(netlist).inputs(instance) if net != merged]
                readers = sum(len(netlist.loads[net]) for net in siblings)
                candidates.append((len(cell.inputs), -readers, instance))
        chosen = None
        for _, _, instance in sorted(candidates):
            fail = netlist.output(instance)
            rewired = {}
            for net in sorted(set(View(netlist).inputs(instance))):
                for load, pin in netlist.loads[net]:
                    if load != instance:
                        rewired[(load, pin)] = fail
            try:
                levels = prove_rewiring(netlist, rewired, fail) if rewired else 0
            except EditError as error:
                plan.note(f"lane {lane}: {fail} is not !pass: {error}")
                continue
            chosen = (instance, fail, rewired, levels)
            break
        if chosen is None:
            raise EditError(f"lane {lane}: no net carries !pass of {mask}")
        instance, fail, rewired, levels = chosen
        plan.note(f"lane {lane}: !pass is {fail} from {instance} ({netlist.masters[instance]}), "
                  f"{len(rewired)} pins moved onto it, proved within {levels} fanout levels")

        # !pass_new = !pass XOR (greater AND valid AND mask)
        invert = plan.add_net(f"u_depth.u_test.eco1_invert_lane{lane}")
        plan.add_cell(invert, "NOR3x1_ASAP7_75t_L", {"A": greater_n, "B": valid_n, "C": mask_n, "Y": invert})
        new_fail = plan.add_net(f"u_depth.u_test.eco1_fail_lane{lane}")
        plan.add_cell(new_fail, "XOR2x2_ASAP7_75t_L", {"A": fail, "B": invert, "Y": new_fail})
        for load, pin in sorted(set(netlist.loads[fail]) | set(rewired)):
            plan.rewire(load, pin, new_fail)

    # Read-back: read_hold[1] takes greater when held_addr is the control address
    hold_mux = [netlist.logic_driver(netlist.pins[flop]["D"]) for flop in read_hold]
    if None in hold_mux:
        raise EditError("read_hold has no logic at its D pins")
    own = netlist.tree(netlist.pins[read_hold[1]]["QN"])
    shared = set(View(netlist).inputs(hold_mux[0]))
    cell = netlist.cell(hold_mux[1])
    inputs = View(netlist).inputs(hold_mux[1])
    data = [index for index, net in enumerate(inputs) if net not in shared and net not in own]
    if len(data) != 1:
        raise EditError(f"read_hold[1]'s D logic {hold_mux[1]} has {len(data)} data inputs, not one")
    data_index = data[0]
    data_pin, data_net = cell.inputs[data_index], inputs[data_index]

    # Polarity of the data input in a row where D loads it and not the flop's own value
    ones, values = patterns(len(inputs))
    table = cell.evaluate(ones, *values) & ones
    hold_bits = sum(1 << index for index, net in enumerate(inputs) if net in own)
    polarity = None
    for row in range(1 << len(inputs)):
        value = (table >> row) & 1
        if value == (table >> (row ^ hold_bits)) & 1 and value != (table >> (row ^ (1 << data_index))) & 1:
            polarity = value ^ ((row >> data_index) & 1)
            break
    if polarity is None:
        raise EditError(f"{hold_mux[1]} never loads its data input")

    # Decode of the control address among the nets behind held_addr. QN holds the inverse of
    # each address bit.
    address_leaves = [netlist.pins[flop]["QN"] for flop in address]
    ones, values = patterns(len(address_leaves))
    equal = ones
    for bit, value in enumerate(values):
        equal &= (ones ^ value) if (CONTROL_ADDRESS >> bit) & 1 else value
    found = {}
    for net in sorted(set(net for leaf in address_leaves for net in reachable(netlist, leaf, 5))):
        table = function_of(netlist, net, address_leaves)
        if table == equal:
            found.setdefault(1, net)
        elif table == ones ^ equal:
            found.setdefault(0, net)

    new_data = plan.add_net("u_regs.eco1_read_greater")
    if polarity == 1 and 0 in found:
        # Inverted read data: low for a set greater bit at the control address
        plan.add_cell(new_data, "OA21x2_ASAP7_75t_L", {"A1": greater_n, "A2": found[0], "B": data_net, "Y": new_data})
        decode = found[0]
    elif polarity == 0 and 1 in found:
        greater_true = plan.add_net("u_regs.eco1_greater")
        plan.add_cell(greater_true, "INVx1_ASAP7_75t_L", {"A": greater_n, "Y": greater_true})
        plan.add_cell(new_data, "AO21x1_ASAP7_75t_L", {"A1": greater_true, "A2": found[1], "B": data_net, "Y": new_data})
        decode = found[1]
    else:
        raise EditError(f"no net decodes the control address in the polarity that the read-back needs ({found})")
    plan.rewire(hold_mux[1], data_pin, new_data)
    plan.note(f"read-back: {hold_mux[1]} pin {data_pin} ({data_net}, {'inverted ' if polarity else ''}read data), "
              f"control address from {decode}")
    return plan


def reachable(netlist, net, depth):
    found = []
    frontier = [net]
    seen = {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            for instance, pin in netlist.loads[current]:
                output = netlist.output(instance)
                if output and output not in seen and netlist.logic_driver(output) == instance:
                    seen.add(output)
                    found.append(output)
                    following.append(output)
        frontier = following
    return found


def check_plan(netlist, plan):
    """The edited netlist must not leave a net with two drivers or a pin twice moved."""
    seen = set()
    for instance, pin, net in plan.rewires:
        if (instance, pin) in seen:
            raise EditError(f"{instance} {pin} is moved twice")
        seen.add((instance, pin))
        if instance not in netlist.masters:
            raise EditError(f"{instance} is not in the netlist")
    driven = set(netlist.driver)
    for name, master, pins in plan.cells:
        cell = netlist.library[master]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net in driven:
                raise EditError(f"{name} would drive {net} a second time")
            driven.add(net)


def tcl_word(text):
    return "{" + text + "}"


def write_plan(plan, path):
    with open(path, "w") as handle:
        handle.write("# Netlist edit of ECO 1, written by scripts/eco1_netlist.py\n")
        for note in plan.notes:
            handle.write(f"# {note}\n")
        handle.write("set eco_nets {}\nset eco_cells {}\nset eco_rewires {}\n")
        for net in plan.nets:
            handle.write(f"lappend eco_nets {tcl_word(net)}\n")
        for name, master, pins in plan.cells:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
            handle.write(f"lappend eco_cells [list {tcl_word(name)} {master} [list {connections}]]\n")
        for instance, pin, net in plan.rewires:
            handle.write(f"lappend eco_rewires [list {tcl_word(instance)} {pin} {tcl_word(net)}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="released netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    with open(args.reference) as handle:
        reference_names = [plain(match.group(2)) for match in INSTANCE.finditer(handle.read())
                           if match.group(1) not in KEYWORDS]
    try:
        plan = plan_edit(netlist, reference_names)
        check_plan(netlist, plan)
    except EditError as error:
        sys.exit(f"eco1 edit: {error}")
    write_plan(plan, args.output)
    print(f"eco1 edit: {len(plan.cells)} cells, {len(plan.nets)} nets and {len(plan.rewires)} pins moved, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
