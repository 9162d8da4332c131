#!/usr/bin/env python3
"""Standard-cell power of a layout by kind of cell, from OpenSTA's power of every instance."""

import argparse
import re
from collections import defaultdict

from check_common import CheckError, Connectivity, fail, read_lef_pins, read_netlist
from check_power import read_report

CLOCK_PORTS = ("core_clk", "cfg_clk")
# Inputs that qualify or steer a link, and the test and reset inputs. Every other input is payload.
CONTROL_INPUTS = re.compile(r"^(core_rst_n|cfg_rst_n|scan_en|rast_valid|reg_req|tex_req_valid(\[\d+\])?|"
                            r"fill_rsp_valid|rsv_ready|fill_req_ready)$")
SCAN_INPUTS = re.compile(r"^scan_in(\[\d+\])?$")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

WRITE_LOADED = re.compile(r"^u_regs\.cfg_(depth_leq|depth_greater|cmp_func|resolve_share|clear_depth|bias|"
                          r"resolve_base|smap_base)(\[\d+\])?\$")
READ_HOLD = re.compile(r"^u_regs\.read_hold\[\d+\]\$")
STROBE_GATE = re.compile(r"(^|\.)u_(write|read)_gate\.")
SYNTHESIZED = re.compile(r"(^_\d+_$|\.|\$)")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|gain)\d+$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SPARE = re.compile(r"^spare_")
HOOK = re.compile(r"^eco_hook_")
UNIT_LEVEL = re.compile(r"^(u_\w+|g_\w+\[\d+\])$")

# Rows of the table, in order, with the group each belongs to
ROWS = [
    ("flops", "configuration registers, write-loaded"),
    ("flops", "read data hold"),
    ("flops", "other ungated flops, core_clk"),
    ("flops", "other ungated flops, cfg_clk"),
    ("flops", "behind a unit gate only"),
    ("flops", "behind a register-group gate"),
    ("clock gates", "register-group gates with their gated nets"),
    ("clock gates", "unit gates"),
    ("clock gates", "strobe gates"),
    ("clock tree", "above the gates, core_clk"),
    ("clock tree", "above the gates, cfg_clk"),
    ("clock tree", "below unit gates"),
    ("clock tree", "below register-group gates"),
    ("clock tree", "below strobe gates"),
    ("clock tree", "SRAM clock buffers"),
    ("port buffers", "data inputs"),
    ("port buffers", "other inputs"),
    ("port buffers", "outputs"),
    ("isolation gates", "behind data inputs"),
    ("hold buffers", "behind a data input"),
    ("hold buffers", "behind another input"),
    ("hold buffers", "into a scan-in pin (SI)"),
    ("hold buffers", "register to register"),
    ("repair buffers", "behind a data input"),
    ("repair buffers", "other"),
    ("tie cells", "tie cells"),
    ("logic", "logic"),
    ("ECO hooks", "ECO hooks"),
    ("spare cells", "spare pool"),
    ("taps and fill", "taps and fill"),
]
# Rows that every layout of the block has; the others may be empty
REQUIRED = {
    ("flops", "configuration registers, write-loaded"),
    ("flops", "read data hold"),
    ("flops", "behind a register-group gate"),
    ("clock gates", "register-group gates with their gated nets"),
    ("clock gates", "unit gates"),
    ("clock tree", "above the gates, core_clk"),
    ("clock tree", "below unit gates"),
    ("clock tree", "SRAM clock buffers"),
    ("port buffers", "data inputs"),
    ("port buffers", "other inputs"),
    ("port buffers", "outputs"),
    ("hold buffers", "behind a data input"),
    ("hold buffers", "into a scan-in pin (SI)"),
    ("hold buffers", "register to register"),
    ("repair buffers", "other"),
    ("tie cells", "tie cells"),
    ("logic", "logic"),
    ("taps and fill", "taps and fill"),
}
FIELDS = ("internal", "switching", "leakage", "total")


def is_flop(master):
    return bool(re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master))


def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return bool(re.match(r"(BUF|HB\d|INV|CKINV)", master))


def is_tie(master):
    return master.startswith("TIE")


def is_fill(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


# Per-instance report

INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TABLE_HEADER = re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$")


def read_instances(path):
    """Power in mW of every instance, as {name: (internal, switching, leakage, total)}, and the run's inputs."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"per-instance report {path} is missing ({error.strerror})")
    inputs = {}
    for line in lines[:3]:
        key, _, value = line.partition(": ")
        inputs[key] = value
    if set(inputs) != {"netlist", "parasitics", "activity"}:
        fail(f"{path} does not begin with its netlist, parasitics and activity")
    total_line = next((number for number, line in enumerate(lines) if line.startswith("Total ")), None)
    if total_line is None:
        fail(f"{path} has no group totals")
    start = next((number for number in range(total_line, len(lines)) if TABLE_HEADER.match(lines[number])), None)
    if start is None or start + 2 >= len(lines) or not lines[start + 2].startswith("-----"):
        fail(f"{path} has no table of instances")

    powers = {}
    count = None
    for number in range(start + 3, len(lines)):
        line = lines[number]
        if line.startswith("instances: "):
            count = line.split()[1]
            if number != len(lines) - 1:
                fail(f"{path} line {number + 1}: the instance count is not the last line")
            break
        match = INSTANCE_LINE.match(line)
        try:
            values = tuple(float(value) * 1e3 for value in match.groups()[:4]) if match else None
        except ValueError:
            values = None
        if values is None:
            fail(f"{path} line {number + 1} cannot be parsed: {line!r}")
        name = match.group(5).replace("\\", "")
        if name in powers:
            fail(f"{path} line {number + 1}: {name} is listed twice")
        powers[name] = values
    if count is None:
        fail(f"{path} ends after {len(powers)} instances without its instance count, so it is cut short")
    if not count.isdigit() or int(count) != len(powers):
        fail(f"{path} lists {len(powers)} instances where its last line gives {count}")
    return powers, inputs


# Netlist walks

class Design:
    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.masters = netlist.masters
        self.connectivity = Connectivity(netlist, lef)
        self.driver = self.connectivity.driver
        self.loads = self.connectivity.loads
        self.inputs = {port for port, direction in netlist.ports.items() if direction == "input"}
        self.outputs = {netlist.net(port) for port, direction in netlist.ports.items() if direction == "output"}
        self.is_macro = {name: lef[master][0].startswith("BLOCK") for name, master in self.masters.items()}

    def single_output(self, instance):
        outputs = self.connectivity.output_nets(instance)
        return next(iter(outputs.values())) if len(outputs) == 1 else None

    def sequential(self, instance):
        master = self.masters[instance]
        return is_flop(master) or is_gate(master) or self.is_macro[instance]


def clock_network(design):
    """Tree buffers by place, gates by the gate above them, and each flop's gating."""
    tree = {}
    gate_above = {}
    flop_gating = {}
    sinks_below = defaultdict(set)
    pending = [(port, f"above the gates, {port}", None, [], port) for port in CLOCK_PORTS if port in design.inputs]
    if not pending:
        raise CheckError("the netlist has no clock port")
    seen = set()
    while pending:
        net, place, gate, path, clock = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            master = design.masters[instance]
            if is_gate(master) and pin == "CLK":
                gate_above[instance] = gate
                output = design.netlist.net(design.netlist.instances[instance]["GCLK"])
                kind = "strobe" if STROBE_GATE.search(instance) else "unit" if unit_gate(instance) else "group"
                below = {"unit": "below unit gates", "strobe": "below strobe gates"}.get(
                    kind, "below register-group gates")
                pending.append((output, below, (kind, instance), [], clock))
                for buffer in path:
                    sinks_below[buffer].add("gate")
            elif is_flop(master) and pin == "CLK":
                flop_gating[instance] = (gate, clock)
                for buffer in path:
                    sinks_below[buffer].add("flop")
            elif design.is_macro[instance] and pin in MACRO_CLOCK_PINS:
                for buffer in path:
                    sinks_below[buffer].add("macro")
            elif is_buffer(master) and design.single_output(instance):
                tree[instance] = place
                pending.append((design.single_output(instance), place, gate, path + [instance], clock))
            else:
                raise CheckError(f"clock net {net} reaches pin {pin} of {instance} ({master}), which is no "
                                 f"gate, flop, macro or buffer")
    for buffer, kinds in sinks_below.items():
        if kinds == {"macro"}:
            tree[buffer] = "SRAM clock buffers"
    return tree, gate_above, flop_gating


def unit_gate(instance):
    return instance.endswith("u_icg") and not STROBE_GATE.search(instance)


def port_buffers(design):
    """Buffers that buffer_ports put at the ports, by the port each serves."""
    found = {}
    for instance, master in design.masters.items():
        match = PORT_BUFFER.match(instance)
        if not match or not is_buffer(master):
            continue
        port = trace_to_port(design, instance, match.group(1) == "input")
        if port is None:
            raise CheckError(f"port buffer {instance} ({master}) reaches no port through buffers")
        found[instance] = port
    return found


def trace_to_port(design, instance, backward):
    """The port that a buffer reaches through buffers alone, back to an input or on to an output."""
    for _step in range(len(design.masters)):
        if backward:
            net = design.connectivity.input_nets(instance).get("A")
            if net in design.inputs:
                return net
            source = design.driver.get(net)
            if not source or not is_buffer(design.masters[source[0]]):
                return None
            instance = source[0]
        else:
            net = design.single_output(instance)
            if net in design.outputs:
                return net
            loads = design.loads.get(net, [])
            if len(loads) != 1 or not is_buffer(design.masters[loads[0][0]]):
                return None
            instance = loads[0][0]
    return None


def input_cone(design, ports):
    """Cells between the given input ports and the first flop, gate or macro, each with its port."""
    cone = {}
    pending = [(design.netlist.net(port), port) for port in ports]
    seen = set()
    while pending:
        net, port = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _pin in design.loads.get(net, []):
            if design.sequential(instance) or instance in cone:
                continue
            cone[instance] = port
            for output in design.connectivity.output_nets(instance).values():
                pending.append((output, port))
    return cone


def feeds_scan_inputs_only(design, instance):
    """Whether a buffer's fan-out through buffers ends at scan-in pins alone."""
    pending = list(design.connectivity.output_nets(instance).values())
    ends = set()
    while pending:
        net = pending.pop()
        for load, pin in design.loads.get(net, []):
            if is_buffer(design.masters[load]) and design.single_output(load):
                pending.append(design.single_output(load))
            else:
                ends.add(pin == "SI")
    return ends == {True}


def port_bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def unit_of(name):
    """Top-level unit and the level below, with generate scopes kept but not counted."""
    parts = name.split(".")[:-1]
    scope = []
    levels = 0
    for part in parts:
        if not UNIT_LEVEL.match(part):
            break
        scope.append(part)
        if not part.startswith("g_"):
            levels += 1
        if levels == 2:
            break
    return ".".join(scope) or "(top)"


def classify(design):
    """Kind of every instance, and the cells between the data inputs and their first flops."""
    tree, gate_above, flop_gating = clock_network(design)
    ports = port_buffers(design)
    data_inputs = sorted(port for port in design.inputs if port not in CLOCK_PORTS
                         and not CONTROL_INPUTS.match(port) and not SCAN_INPUTS.match(port))
    if not data_inputs:
        raise CheckError("the netlist has no data input")
    other_inputs = sorted(port for port in design.inputs if port not in CLOCK_PORTS and port not in data_inputs)
    data_cone = input_cone(design, data_inputs)
    other_cone = input_cone(design, other_inputs)

    rows = {}
    for instance, master in design.masters.items():
        if design.is_macro[instance]:
            rows[instance] = ("macros", "macros")
        elif is_fill(master):
            rows[instance] = ("taps and fill", "taps and fill")
        elif SPARE.match(instance):
            rows[instance] = ("spare cells", "spare pool")
        elif is_tie(master):
            rows[instance] = ("tie cells", "tie cells")
        elif is_flop(master):
            if instance not in flop_gating:
                raise CheckError(f"flop {instance} has no clock from a clock port")
            gate, clock = flop_gating[instance]
            if WRITE_LOADED.match(instance):
                rows[instance] = ("flops", "configuration registers, write-loaded")
            elif READ_HOLD.match(instance):
                rows[instance] = ("flops", "read data hold")
            elif gate is None:
                rows[instance] = ("flops", f"other ungated flops, {clock}")
            elif gate[0] == "unit":
                rows[instance] = ("flops", "behind a unit gate only")
            else:
                rows[instance] = ("flops", "behind a register-group gate")
        elif is_gate(master):
            if instance not in gate_above:
                raise CheckError(f"clock gate {instance} has no clock from a clock port")
            if STROBE_GATE.search(instance):
                rows[instance] = ("clock gates", "strobe gates")
            elif unit_gate(instance):
                rows[instance] = ("clock gates", "unit gates")
            else:
                rows[instance] = ("clock gates", "register-group gates with their gated nets")
        elif instance in tree:
            rows[instance] = ("clock tree", tree[instance])
        elif instance in ports:
            port = ports[instance]
            if port in design.outputs:
                rows[instance] = ("port buffers", "outputs")
            elif port in data_inputs:
                rows[instance] = ("port buffers", "data inputs")
            else:
                rows[instance] = ("port buffers", "other inputs")
        elif master.startswith("AND") and isolation_gate(design, instance, data_inputs):
            rows[instance] = ("isolation gates", "behind data inputs")
        elif HOLD.match(instance):
            if instance in data_cone:
                rows[instance] = ("hold buffers", "behind a data input")
            elif feeds_scan_inputs_only(design, instance) or SCAN_INPUTS.match(other_cone.get(instance, "")):
                rows[instance] = ("hold buffers", "into a scan-in pin (SI)")
            elif instance in other_cone:
                rows[instance] = ("hold buffers", "behind another input")
            else:
                rows[instance] = ("hold buffers", "register to register")
        elif REPAIR.match(instance):
            if instance in data_cone:
                rows[instance] = ("repair buffers", "behind a data input")
            else:
                rows[instance] = ("repair buffers", "other")
        elif HOOK.match(instance):
            rows[instance] = ("ECO hooks", "ECO hooks")
        elif SYNTHESIZED.search(instance):
            rows[instance] = ("logic", "logic")
        else:
            raise CheckError(f"instance {instance} ({master}) fits no kind of cell")
    return rows, data_cone, data_inputs


def isolation_gate(design, instance, data_inputs):
    """An AND cell with one input from a data input port and another from a valid or other control
    input, each through buffers alone. Hold buffers may stand between the port buffer and the gate."""
    origins = [origin_port(design, net) for net in design.connectivity.input_nets(instance).values()]
    data = [port for port, _depth in origins if port in data_inputs]
    control = [port for port, _depth in origins if port and CONTROL_INPUTS.match(port)]
    return bool(data and control)


def origin_port(design, net):
    """The input port that a net comes from through buffers alone, and the number of buffers."""
    for depth in range(len(design.masters)):
        if net in design.inputs:
            return net, depth
        source = design.driver.get(net)
        if not source or not is_buffer(design.masters[source[0]]) or not design.single_output(source[0]):
            return None, depth
        net = design.connectivity.input_nets(source[0]).get("A")
    return None, 0


# Sums and tables

ZERO = (0.0, 0.0, 0.0, 0.0)


def add(total, values):
    return tuple(a + b for a, b in zip(total, values))


def total_of(instances, powers):
    return sum(powers[instance][3] for instance in instances)


def leaf_share(design, instances, powers):
    """Power of the clock nets that feed the instances, shared out by the number of sinks on each net."""
    share = 0.0
    for instance in instances:
        net = design.netlist.net(design.netlist.instances[instance]["CLK"])
        driver = design.driver.get(net)
        if driver and driver[0] in powers:
            share += powers[driver[0]][3] / len(design.loads[net])
    return share


def table(title, names, entries, label_width=44):
    """A table of cells and total mW per run, from (label, cells, [mW per run]) entries."""
    header = f"{'':{label_width}} {'cells':>6}" + "".join(f" {name:>11}" for name in names)
    lines = ["", title, header]
    for label, cells, values in entries:
        count = "" if cells is None else f"{cells:6d}"
        lines.append((f"{label:{label_width}} {count:>6}" + "".join(f" {value:11.4f}" for value in values)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "INSTANCES", "REPORT"),
                        help="a run's name, its per-instance report and the power check's report of the same run")
    parser.add_argument("--name", required=True, help="the layout's name in the table")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest difference from the power check's cells, in percent")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    runs = []
    for name, instances, report in arguments.run:
        powers, inputs = read_instances(instances)
        groups, parasitics, _annotated = read_report(report)
        if inputs["netlist"] != arguments.netlist or inputs["parasitics"] != parasitics:
            fail(f"run {name}: {instances} read {inputs['netlist']} and {inputs['parasitics']}, "
                 f"where the power check read {parasitics} and the split reads {arguments.netlist}")
        runs.append((name, powers, groups))
    names = [run[0] for run in runs]
    try:
        design = Design(read_netlist(arguments.netlist, arguments.top), read_lef_pins(arguments.lef))
        rows, data_cone, _data_inputs = classify(design)
    except CheckError as error:
        fail(str(error))
    except OSError as error:
        fail(f"{error.filename} is missing ({error.strerror})")

    for name, powers, _groups in runs:
        missing = [instance for instance in rows if instance not in powers]
        extra = [instance for instance in powers if instance not in rows]
        if missing or extra:
            fail(f"run {name}: {len(missing)} instances of the netlist have no power, such as {missing[:3]}, "
                 f"and {len(extra)} in the report are not in the netlist, such as {extra[:3]}")

    members = defaultdict(list)
    for instance, row in rows.items():
        members[row].append(instance)
    absent = sorted(" / ".join(row) for row in REQUIRED if not members[row])
    if absent:
        fail(f"no instance of {'; '.join(absent)}")
    sums = []
    for _name, powers, _groups in runs:
        by_row = {}
        for row, instances in members.items():
            values = ZERO
            for instance in instances:
                values = add(values, powers[instance])
            by_row[row] = values
        sums.append(by_row)
    shown = [row for row in ROWS if members[row] or row in REQUIRED]

    # Kinds of cell
    width = 44
    lines = [f"Standard-cell power by kind of cell, {arguments.name} ({arguments.netlist}), mW at TT",
             "OpenSTA books the switching power of a net to the cell that drives it, so each clock gate carries",
             "its gated net, each buffer the net it drives and each flop its output net."]
    entries = []
    group = None
    for row in shown:
        if row[0] != row[1] and row[0] != group:
            entries.append((row[0], None, []))
        group = row[0]
        label = row[1] if row[0] == row[1] else "  " + row[1]
        entries.append((label, len(members[row]), [by_row[row][3] for by_row in sums]))
    cells = [sum(by_row[row][3] for row in shown) for by_row in sums]
    references = [groups["Sequential"] + groups["Combinational"] + groups["Clock"] for _name, _powers, groups in runs]
    placed = sum(len(members[row]) for row in shown if row != ("taps and fill", "taps and fill"))
    entries += [("standard cells, taps and fill apart", placed, cells),
                ("power check, Sequential + Combinational + Clock", None, references),
                ("macros (not in the sums)", len(members[("macros", "macros")]),
                 [by_row.get(("macros", "macros"), ZERO)[3] for by_row in sums])]
    lines += table("Kinds of cell", names, entries, width)
    differences = [100.0 * (cell - reference) / reference if reference else float("inf")
                   for cell, reference in zip(cells, references)]
    lines.append(f"{'difference from the power check':{width}} {'':>6}" +
                 "".join(f" {difference:+10.3f}%" for difference in differences))

    # Each run's components
    for (name, _powers, _groups), by_row in zip(runs, sums):
        lines += ["", f"Run {name}", f"{'':{width}} {'cells':>6}" + "".join(f" {field:>10}" for field in FIELDS)]
        for row in shown:
            label = row[1] if row[0] == row[1] else f"{row[0]}: {row[1]}"
            lines.append(f"{label:{width}} {len(members[row]):6d}" + "".join(f" {value:10.4f}" for value in by_row[row]))

    # Logic by unit
    units = defaultdict(list)
    for instance in members[("logic", "logic")]:
        units[unit_of(instance)].append(instance)
    lines += table("Logic by unit", names, [(unit, len(units[unit]), [total_of(units[unit], powers) for
                                                                      _name, powers, _groups in runs])
                                            for unit in sorted(units)], width)

    # What the data inputs carry in
    chain = defaultdict(set)
    for instance in data_cone:
        chain[rows[instance]].add(instance)
    for row in (("port buffers", "data inputs"), ("isolation gates", "behind data inputs")):
        chain[row].update(members[row])
    entries = [(f"{row[0]}: {row[1]}" if row[0] != row[1] else row[0], len(chain[row]),
                [total_of(chain[row], powers) for _name, powers, _groups in runs])
               for row in ROWS if chain[row]]
    every = set().union(*chain.values())
    entries.append(("all", len(every), [total_of(every, powers) for _name, powers, _groups in runs]))
    first = {load for instance in data_cone for net in design.connectivity.output_nets(instance).values()
             for load, pin in design.loads.get(net, []) if pin == "D" and is_flop(design.masters[load])}
    entries.append(("first flops behind them (in the flop rows)", len(first),
                    [total_of(first, powers) for _name, powers, _groups in runs]))
    lines += table("Cells between the data inputs and their first flops", names, entries, width)

    buses = defaultdict(list)
    for instance, port in data_cone.items():
        if rows[instance] == ("hold buffers", "behind a data input"):
            buses[port_bus(port)].append(instance)
    lines += table("Hold buffers behind data inputs, by port", names,
                   [(bus, len(buses[bus]), [total_of(buses[bus], powers) for _name, powers, _groups in runs])
                    for bus in sorted(buses)], width)

    entries = []
    for label in ("configuration registers, write-loaded", "read data hold"):
        flops = members[("flops", label)]
        entries.append((label, len(flops), [leaf_share(design, flops, powers) for _name, powers, _groups in runs]))
    lines += table("Clock nets of these flops, each net shared out by its sinks", names, entries, width)

    misses = [f"{name} {difference:+.3f}%" for name, difference in zip(names, differences)
              if abs(difference) > arguments.tolerance]
    lines.append("")
    if misses:
        lines.append(f"FAIL: the kinds differ from the power check's cells by more than {arguments.tolerance}%: " +
                     ", ".join(misses))
    else:
        lines.append(f"PASS: the kinds add up to the power check's cells within {arguments.tolerance}% in every run")
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    if misses:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
